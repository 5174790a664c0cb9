# Soft-bus repeaters sized down on the routed block
#
# The runs from each soft-bus stage 1 register through its repeaters to
# stage 2 have over 4 ns of setup slack on clk_fec, but the timing repairs
# before detailed routing size all cells together and leave many of these
# repeaters at clkbuf_16, buf_12 and inv_8. Their wires are the same whatever
# drives them, so a smaller repeater saves its own internal power and the
# load of its input pin. Here each repeater is taken one size down at a time
# on the extracted routes at the slow corner, and the change is kept only if
# every pin of its bit's run stays within the slew margin and the repeater's
# setup slack stays above the slack floor. The nets of the changed repeaters
# are then routed again.

source $::env(ROUTE_HOOKS)

# smaller sizes of each repeater kind, largest first, down to a drive of 4
set power_eco_sizes {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__buf_16    sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_12    sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_8     sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_6     sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__inv_16    sky130_fd_sc_hd__inv_12
  sky130_fd_sc_hd__inv_12    sky130_fd_sc_hd__inv_8
  sky130_fd_sc_hd__inv_8     sky130_fd_sc_hd__inv_6
  sky130_fd_sc_hd__inv_6     sky130_fd_sc_hd__inv_4
  sky130_fd_sc_hd__bufinv_16 sky130_fd_sc_hd__bufinv_8
  sky130_fd_sc_hd__bufbuf_16 sky130_fd_sc_hd__bufbuf_8
}

# the runs of the soft bus: for each stage 1 register, the repeaters in
# order and the nets between them
proc soft_bus_runs {} {
  set block [ord::get_db_block]
  set runs {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_soft_bus\.stage1_} [$inst getName]] || ![is_flop [$inst getMaster]]} {
      continue
    }
    set cells {}
    set nets {}
    set todo [list [[$inst findITerm Q] getNet]]
    while {[llength $todo] > 0} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {$net == "NULL"} {
        continue
      }
      lappend nets $net
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [buffer_kind [[$load getMaster] getName]] != ""} {
          lappend cells $load
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend todo [$output getNet]
            }
          }
        }
      }
    }
    lappend runs [list $inst $cells $nets]
  }
  return $runs
}

# worst slew over the pins of the given nets, in ns
proc worst_slew_of_nets {nets} {
  set worst 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc output_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      return $slack
    }
  }
  return -1e9
}

# Returns a dict of the changed repeaters and their first sizes. slew_max
# and slack_floor in ns.
proc size_down_soft_bus {slew_max slack_floor} {
  set smaller [dict create {*}$::power_eco_sizes]
  set runs [soft_bus_runs]
  set repeaters 0
  foreach run $runs {
    incr repeaters [llength [lindex $run 1]]
  }
  puts "layout: [llength $runs] soft-bus runs with $repeaters repeaters"
  if {[llength $runs] != 129} {
    fail "found [llength $runs] soft-bus runs, expected 129"
  }

  set worst 0.0
  foreach run $runs {
    set worst [expr {max($worst, [worst_slew_of_nets [lindex $run 2]])}]
  }
  puts [format "layout: worst slew on the soft-bus runs %.3f ns before" $worst]

  set changed [dict create]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set kept 0
    set refused 0
    foreach run $runs {
      lassign $run register cells nets
      foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {![dict exists $smaller $master]} {
          continue
        }
        set next [dict get $smaller $master]
        replace_cell [$inst getName] $next
        set slew [worst_slew_of_nets $nets]
        set slack [output_slack $inst]
        if {$slew <= $slew_max && $slack >= $slack_floor} {
          if {![dict exists $changed [$inst getName]]} {
            dict set changed [$inst getName] $master
          }
          incr kept
        } else {
          replace_cell [$inst getName] $master
          incr refused
        }
      }
    }
    puts "layout: pass $pass: $kept repeaters one size down, $refused kept their size"
    if {$kept == 0} {
      break
    }
  }

  # A run with no changed repeater keeps the slew that routing gave it, which
  # may lie a little over the margin, and the bound after rerouting holds it.
  set worst 0.0
  foreach run $runs {
    set touched 0
    foreach inst [lindex $run 1] {
      if {[dict exists $changed [$inst getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      set worst [expr {max($worst, [worst_slew_of_nets [lindex $run 2]])}]
    }
  }
  puts [format "layout: worst slew on the changed soft-bus runs %.3f ns after" $worst]
  if {$worst > $slew_max} {
    fail [format "soft-bus slew %.3f ns over %.3f ns" $worst $slew_max]
  }
  set masters [dict create]
  dict for {name from} $changed {
    dict incr masters "$from -> [[[[ord::get_db_block] findInst $name] getMaster] getName]"
  }
  dict for {change count} $masters {
    puts "layout: sized down $count: $change"
  }
  return $changed
}

# nets of the given instances, without the supplies
proc nets_of_instances {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

proc route_and_count {drc_report args} {
  detailed_route {*}$args -output_drc $drc_report
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $violations
}

# The nets are routed again on met3, as in the route stage, after the
# global router's incremental session was opened for the edits.
proc route_again {nets drc_report antenna_report} {
  keep_nets_on_layers $nets met3
  foreach net $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set violations [route_and_count $drc_report -verbose 1]
  puts "layout: router violations $violations"

  # On met3 alone the router left 10 opens at the li1 pins of two
  # neighbouring bits' repeaters (R58), so the nets that it cannot finish are
  # routed once more with every signal layer.
  if {$violations > 0} {
    set block [ord::get_db_block]
    set channel [open $drc_report]
    set names [lsort -unique [regexp -all -inline -line {net:\S+} [read $channel]]]
    close $channel
    set open_nets {}
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net == "NULL"} {
        fail "router violation on $name, which is no net of the block"
      }
      lappend open_nets $net
    }
    puts "layout: [llength $open_nets] nets routed again on met1 to met4"
    global_route -start_incremental
    free_nets_of_layers $open_nets
    foreach net $open_nets {
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    set violations [route_and_count $drc_report -verbose 1]
    puts "layout: router violations $violations"
  }
  if {$violations > 0} {
    fail "$violations router violations"
  }
  for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $antenna_report]
    puts "layout: antenna violations $antennas"
    if {$antennas == 0} {
      break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    set violations [route_and_count $drc_report -verbose 1]
    puts "layout: router violations $violations after antenna round $round"
    if {$violations > 0} {
      fail "$violations router violations"
    }
  }
  if {$antennas > 0} {
    fail "$antennas antenna violations"
  }
}

# runs over the bound on the present routes, with their worst slew
proc runs_over {runs slew_max} {
  set over {}
  foreach run $runs {
    set slew [worst_slew_of_nets [lindex $run 2]]
    if {$slew > $slew_max} {
      lappend over [list $run $slew]
    }
  }
  return $over
}

# The whole step. New routes can be longer than the old, so a run whose
# slew goes over the bound on them gets its first sizes back and is routed
# once more; the bound after that is held by slew_last.
proc size_down_and_route {rc_rules slew_max slew_last slack_floor drc_report antenna_report} {
  set block [ord::get_db_block]
  extract_parasitics -for_timing -ext_model_file $rc_rules
  global_route -start_incremental
  set changed [size_down_soft_bus $slew_max $slack_floor]
  set nets [nets_of_instances [dict keys $changed]]
  puts "layout: [dict size $changed] soft-bus repeaters sized down, [llength $nets] nets routed again"
  check_placement
  route_again $nets $drc_report $antenna_report

  for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rc_rules
    set over [runs_over [soft_bus_runs] $slew_max]
    puts "layout: round $round: [llength $over] soft-bus runs over [format %.3f $slew_max] ns on the new routes"
    if {[llength $over] == 0} {
      break
    }
    global_route -start_incremental
    set back {}
    foreach item $over {
      lassign $item run slew
      puts [format "layout: run of %s at %.3f ns takes its first sizes back" [[lindex $run 0] getName] $slew]
      foreach inst [lindex $run 1] {
        set name [$inst getName]
        if {[dict exists $changed $name]} {
          replace_cell $name [dict get $changed $name]
          dict unset changed $name
          lappend back $name
        }
      }
    }
    if {[llength $back] == 0} {
      global_route -end_incremental
      break
    }
    check_placement
    route_again [nets_of_instances $back] $drc_report $antenna_report
  }

  puts "layout: [dict size $changed] soft-bus repeaters stay sized down"
  check_soft_bus_slew $rc_rules $slew_last
}

# The worst slew on the soft-bus runs, on wires extracted with the given
# rules, must not exceed the bound; the stage fails otherwise, and so it
# does if no run or no pin is found.
proc check_soft_bus_slew {rc_rules slew_last} {
  extract_parasitics -for_timing -ext_model_file $rc_rules
  set runs [soft_bus_runs]
  if {[llength $runs] != 129} {
    fail "found [llength $runs] soft-bus runs, expected 129"
  }
  set worst -1.0
  foreach run $runs {
    set worst [expr {max($worst, [worst_slew_of_nets [lindex $run 2]])}]
  }
  if {$worst <= 0.0} {
    fail "no slew read on the soft-bus runs"
  }
  puts [format "layout: worst slew on the soft-bus runs %.3f ns (bound %.3f ns)" $worst $slew_last]
  if {$worst > $slew_last} {
    fail [format "soft-bus slew %.3f ns over %.3f ns" $worst $slew_last]
  }
}
