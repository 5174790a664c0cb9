source [file join [file dirname [info script]] common.tcl]

load_stage 3_global_place
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops into a path from the southmost one, always on to the nearest
# flop not yet taken.
proc nearest_neighbor_path {flops} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[center $inst]]
  }
  set left [lsort -integer -index 2 $left]
  set current [lindex $left 0]
  set left [lrange $left 1 end]
  set path [list [lindex $current 0]]
  while {[llength $left] > 0} {
    set x [lindex $current 1]
    set y [lindex $current 2]
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path [lindex $current 0]
  }
  return $path
}

# A chain must not end on a synchronizer, whose first stage would then drive
# a port: the last flop that is no synchronizer stage is moved to the end.
proc end_off_synchronizer {path} {
  for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_synchronizer [lindex $path $index]]} {
      set inst [lindex $path $index]
      return [concat [lreplace $path $index $index] [list $inst]]
    }
  }
  fail "a chain holds only synchronizer stages"
}

proc output_pin {inst} {
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Gives the scan output port the last flop of its chain as driver. The port is
# tied low in the RTL, by a tie cell directly or through a port buffer. The
# buffer is kept, and the tie cell is removed once nothing else uses it.
proc drive_scan_out {port_name last} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set from [net_of [output_pin $last]]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver == ""} {
    $bterm connect $from
    return
  }
  set driver_inst [$driver getInst]
  set driver_cell [[$driver_inst getMaster] getName]
  if {[regexp {__(buf|clkbuf)_} $driver_cell]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $from
  } elseif {[regexp {__conb_} $driver_cell]} {
    set tie_net $port_net
    $bterm disconnect
    $bterm connect $from
  } else {
    fail "$port_name is driven by $driver_cell"
  }
  remove_unused_tie $tie_net
}

proc remove_unused_tie {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach tie $ties {
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# flops by domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  switch -- [clock_domain $inst] {
    core    { lappend core_flops $inst }
    ring    { lappend ring_flops $inst }
    default { fail "scan flop [$inst getName] is in domain [clock_domain $inst]" }
  }
}

# chains by location
# The core flops are cut into seven strips from west to east with equal
# counts, and each strip is walked from its southern end. Chain 7 holds the
# ring domain, so no chain crosses from one tree to the other.
set sorted {}
foreach inst $core_flops {
  lappend sorted [list $inst [lindex [center $inst] 0]]
}
set sorted [lsort -integer -index 1 $sorted]
set count [llength $sorted]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {$count / $core_chains + ($chain < $count % $core_chains ? 1 : 0)}]
  set strip {}
  foreach entry [lrange $sorted $start [expr {$start + $length - 1}]] {
    lappend strip [lindex $entry 0]
  }
  set chains($chain) [end_off_synchronizer [nearest_neighbor_path $strip]]
  set domain($chain) core
  incr start $length
}
set chains($core_chains) [end_off_synchronizer [nearest_neighbor_path $ring_flops]]
set domain($core_chains) ring

# stitch
# Every SCE joins the scan_en port's own net, and the next stage buffers it
# as one tree.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  fail "scan_en drives nothing"
}
set list_file [open [file join $layout_dir 4_scan_chains.txt] w]
foreach chain [lsort -integer [array names chains]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  set wire 0
  set last_xy [center [lindex $chains($chain) 0]]
  foreach inst $chains($chain) {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $scan_enable
    set output [output_pin $inst]
    set previous [net_of $output]
    set xy [center $inst]
    set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    set last_xy $xy
    puts $list_file "$chain $position $domain($chain) [[$output getMTerm] getName] [$inst getName]"
    incr position
  }
  drive_scan_out "scan_out\[$chain\]" [lindex $chains($chain) end]
  puts [format "layout: chain %d %-4s %5d flops, %.1f mm between flops" \
    $chain $domain($chain) [llength $chains($chain)] [expr {$wire / double($dbu) / 1000.0}]]
}
close $list_file

save_stage 4_scan_stitch
