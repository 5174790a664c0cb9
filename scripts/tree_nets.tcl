set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set modes {func_w func_n shift}
set corner ss_100C_1v60
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 0.5}]

proc fail {message} {
  puts "tree_nets: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout_def [file normalize [setting LAYOUT_DEF ""]]
set out [file normalize [setting OUT_DIR $root/build/checks/tree_nets]]
set threads [setting THREADS 4]
set spef $out/tree_nets.$corner.spef

# feed nets by connectivity
# Every net from the mux output down to a root's first level or to the
# first node of a gate tree is a feed net. The walk passes only through the
# cells that the core tree script names for these places, so that any other
# cell on a feed shows up as an error instead of a shorter list.
proc feed_role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^core_tree_trunk_[a-z0-9_]+_(inv|buf)$} $name]} {
    return trunk
  }
  if {[regexp {^core_tree_[a-z_]+_repeater_[0-9]+_buf$} $name]} {
    return repeater
  }
  if {[regexp {^core_tree_[a-z_]+_root_pad[0-9]+_buf$} $name]} {
    return "root pad"
  }
  if {[regexp {^core_tree_[a-z_]+_root_inv$} $name]} {
    return root
  }
  if {[regexp {^core_tree_[a-z_]+_l0_[0-9]+_inv$} $name]} {
    return "first level"
  }
  if {[regexp {__sdlclkp_} $master]} {
    return gate
  }
  if {[regexp {^gate_tree_.+_root_pad[0-9]+_buf$} $name]} {
    return "gate root pad"
  }
  if {[regexp {^gate_tree_.+_root_inv$} $name]} {
    return "gate root"
  }
  if {[regexp {^gate_tree_.+_l0_[0-9]+_pad[0-9]+_buf$} $name]} {
    return "gate pad"
  }
  if {[regexp {^gate_tree_.+_repeater_buf$} $name]} {
    return "gate repeater"
  }
  if {[regexp {^gate_tree_.+_l0_[0-9]+_inv$} $name]} {
    return "gate feed"
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives no net"
}

proc walk_feed {net role} {
  lappend ::feed_nets [list $net $role]
  if {$role in {"first level" "gate repeater"}} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set load_role [feed_role $inst]

    # a gate feed ends at its part inverters, or at a repeater halfway
    if {$role eq "gate feed" && $load_role ne "gate repeater"} {
      continue
    }
    if {$load_role eq "" || ($load_role eq "gate" && $role ne "mux output")} {
      fail "[$net getName] ($role) drives [$inst getName] ([[$inst getMaster] getName]), which is no feed cell"
    }
    walk_feed [output_net $inst] $load_role
  }
}

# the names that the core tree script gives to feed nets
set feed_name_pattern {^(core_tree_(trunk_[a-z0-9_]+|[a-z_]+_repeater_[0-9]+|[a-z_]+_root(_pad[0-9]+)?|[a-z_]+_l0_[0-9]+)|gate_tree_.+_(l0_[0-9]+(_pad[0-9]+)?|repeater))_clock$}

proc measure_mode {mode} {
  global root layout_def threads corner spef feed_name_pattern
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  set views [setting VIEW_DIR $root/build/layout/views]
  set_thread_count $threads

  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
  }
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort [glob $views/*_TT_1p8V_25C.lib]] {
    read_liberty $lib
  }
  read_def $layout_def

  # select the feed nets before the slow steps
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_mux.u_test_nand_o.gen_cell.u_cell]
  if {$mux eq "NULL"} {
    fail "no core clock mux in $layout_def"
  }
  set mux_net [output_net $mux]
  set ::feed_nets {}
  walk_feed $mux_net "mux output"
  set trunks 0
  set gates 0
  foreach entry $::feed_nets {
    switch -- [lindex $entry 1] {
      trunk {incr trunks}
      gate {incr gates}
    }
  }
  if {$trunks == 0 || $gates == 0} {
    fail "the mux output [$mux_net getName] reaches $trunks trunk inverters and $gates gates, so no core tree is built in $layout_def"
  }

  # Every net named as a feed must have been reached from the mux, and
  # every net reached below the mux and the gates must carry such a name.
  set reached [dict create]
  foreach entry $::feed_nets {
    lassign $entry net role
    dict set reached [$net getName] $role
    if {$role ni {"mux output" "gate"} && ![regexp $feed_name_pattern [$net getName]]} {
      fail "[$net getName] ($role) does not carry a feed net name"
    }
  }
  foreach net [$block getNets] {
    if {[regexp $feed_name_pattern [$net getName]] && ![dict exists $reached [$net getName]]} {
      fail "[$net getName] is named as a feed net but is not reached from the mux output"
    }
  }

  # routed length
  set names [lmap entry $::feed_nets {[lindex $entry 0] getName}]
  set length_file [file join [file dirname $spef] $mode.length.txt]
  file delete $length_file
  report_wire_length -net $names -detailed_route -file $length_file
  set lengths [dict create]
  set channel [open $length_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^drt: (\S+) ([0-9.]+) ([0-9]+)} $line -> name length pins]} {
      dict set lengths $name $length
    }
  }
  close $channel
  foreach name $names {
    if {![dict exists $lengths $name] || [dict get $lengths $name] <= 0.0} {
      fail "$name has no routed wire in $layout_def"
    }
  }

  # slow corner, max RC rules
  set ::env(SIGNOFF_ROLE) slow
  read_sdc $root/constraints/clinker_acq_$mode.sdc
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 extracted
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    write_spef $spef
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0

  # Pin properties need a built timing graph, which reading a SPEF leaves
  # undone, so one full update comes first.
  report_worst_slack -max

  foreach entry $::feed_nets {
    lassign $entry net role
    set name [$net getName]
    set driver ""
    set loads 0
    set slew -1.0
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      } else {
        incr loads
      }
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
          fail "no $property at [get_full_name $pin] ($value)"
        }
        set slew [expr {max($slew, $value)}]
      }
    }
    if {$role eq "gate"} {
      set role "gate output"
    }
    set rule [expr {[$net getNonDefaultRule] ne "NULL" ? [[$net getNonDefaultRule] getName] : "default"}]
    puts [format "tree_nets: net %s %s %s %.1f %.3f %d %s" $name [string map {" " _} $role] \
      [regsub {^sky130_fd_sc_hd__} $driver ""] [dict get $lengths $name] $slew $loads $rule]
  }

  # every net of the scripted trees, leaves included, against the margin
  set clock_nets 0
  set clock_worst -1.0
  set clock_worst_net ""
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    set gated [expr {$driver ne "NULL" && [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"}]
    if {![regexp {^(core|gate|fec)_tree_.*_clock$} [$net getName]] && !$gated} {
      continue
    }
    incr clock_nets
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
          fail "no $property at [get_full_name $pin] ($value)"
        }
        if {$value > $clock_worst} {
          set clock_worst $value
          set clock_worst_net [$net getName]
        }
      }
    }
  }
  puts [format "tree_nets: clock nets %d %.3f %s" $clock_nets $clock_worst $clock_worst_net]
  puts "tree_nets: done $mode [llength $::feed_nets] nets"
}

if {[info exists ::env(TREE_NETS_MODE)]} {
  measure_mode $::env(TREE_NETS_MODE)
  exit 0
}

# one timer session for each mode, since a session holds one mode's
# constraints; the first extracts the parasitics and the others read them
if {![file isfile $layout_def]} {
  fail "layout [setting LAYOUT_DEF ""] not found"
}
file mkdir $out
file delete $spef
puts "tree_nets: $layout_def, $corner with the max RC rules, modes $modes, $threads threads"
set nets [dict create]
set slews [dict create]
set clock_worst [dict create]
set order {}
foreach mode $modes {
  set log $out/$mode.log
  set ::env(TREE_NETS_MODE) $mode
  if {[catch {exec openroad -no_init -no_splash -exit $script >& $log}]} {
    set reason [exec tail -n 3 $log]
    fail "$mode: the timer stopped, see $log:\n$reason"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^tree_nets: done } $text]} {
    fail "$mode: $log is incomplete"
  }
  if {![regexp -line {^tree_nets: clock nets ([0-9]+) ([0-9.]+) (\S+)$} $text -> clock_count clock_slew clock_net]} {
    fail "$mode: $log has no line for the clock nets"
  }
  dict set clock_worst $mode [list $clock_count $clock_slew $clock_net]
  set count 0
  foreach line [split $text \n] {
    if {![string match "tree_nets: net *" $line]} {
      continue
    }
    if {[llength $line] != 9} {
      fail "$mode: cannot read '$line'"
    }
    lassign [lrange $line 2 end] name role cell length slew loads rule
    incr count
    if {![dict exists $nets $name]} {
      if {$mode ne [lindex $modes 0]} {
        fail "$name is a feed net in $mode only"
      }
      lappend order $name
      dict set nets $name [list [string map {_ " "} $role] $cell $length $loads $rule]
    }
    dict lappend slews $name $slew
  }
  if {$count != [llength $order]} {
    fail "$mode lists $count feed nets, [lindex $modes 0] [llength $order]"
  }
}
if {[llength $order] == 0} {
  fail "no feed nets found"
}

# table
set table $out/tree_nets.rst
set channel [open $table w]
puts $channel ".. list-table::\n   :header-rows: 1\n"
puts $channel "   * - net\n     - role\n     - driver cell\n     - length (µm)\n     - worst slew at ss (ns)"
puts $channel "     - load pins\n     - routing rule"
puts "tree_nets: [format {%-38s %-16s %-10s %8s %5s %-11s} net role driver length loads rule] slew $modes"
set worst_slew 0.0
set mode_spread 0.0
foreach name $order {
  lassign [dict get $nets $name] role cell length loads rule
  set values [dict get $slews $name]
  set slew [tcl::mathfunc::max {*}$values]
  set worst_slew [expr {max($worst_slew, $slew)}]
  set mode_spread [expr {max($mode_spread, $slew - [tcl::mathfunc::min {*}$values])}]
  puts $channel "   * - ``$name``\n     - $role\n     - $cell\n     - [format %.0f $length]\n     - [format %.3f $slew]"
  puts $channel "     - $loads\n     - $rule"
  puts "tree_nets: [format {%-38s %-16s %-10s %8.1f %5d %-11s} $name $role $cell $length $loads $rule] $values"
}
close $channel
puts "tree_nets: [llength $order] feed nets, worst slew [format %.3f $worst_slew] ns against the $slew_limit ns limit,\
  modes within [format %.3f $mode_spread] ns of each other, table in $table"

# Every net of the trees stays 10% below the limit.
set margin_limit [expr {0.9 * $slew_limit}]
set misses {}
dict for {mode entry} $clock_worst {
  lassign $entry count slew net
  puts [format "tree_nets: %s: %d clock nets, worst slew %.3f ns on %s" $mode $count $slew $net]
  if {$slew > $margin_limit} {
    lappend misses "$mode $net [format %.3f $slew] ns"
  }
}
if {$worst_slew > $margin_limit} {
  lappend misses "feed net at [format %.3f $worst_slew] ns"
}
if {[llength $misses] > 0} {
  fail "clock net slew over [format %.3f $margin_limit] ns: [join $misses {, }]"
}
puts "tree_nets: PASS, every clock net at most [format %.3f $margin_limit] ns"
