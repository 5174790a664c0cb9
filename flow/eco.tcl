source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] eco_report.tcl]

# Hold is closed here at the fast corner, on the routed and filled block,
# with all three modes in the flow constraints at once. The session is given
# the fast library and the kit's minimum RC rules.
# The port budgets take their reference register from the clock arrivals at
# the time the constraints are read, so the wires are extracted first.
set rc_rules $::env(RC_RULES)
load_stage 9_final
extract_parasitics -for_timing -ext_model_file $rc_rules
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_estimate_rc
set_signal_layers
set_cell_rules
keep_clock_trees
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)

# cells the ECO must leave as they are
# Besides the cells of the common rules, the clock tree was balanced in its
# own stage and is not sized or rebuilt here. The kept cells are checked
# again after the repair.
set bus_flops {}
foreach inst [$block getInsts] {
  if {[string match u_soft_bus.* [$inst getName]] && [is_flop [$inst getMaster]]} {
    lappend bus_flops $inst
  }
}
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver != ""} {
    lappend tree_cells [$driver getInst]
  }
}
set kept {}
foreach inst [lsort -unique [concat $bus_flops $tree_cells]] {
  $inst setDoNotTouch 1
  lappend kept [$inst getName]
}
puts "layout: dont_touch on [llength $bus_flops] soft-bus registers and [llength $tree_cells] clock-tree cells"

proc hold_endpoints {margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $endpoints]
}

# hold before
write_timing_reports 10_eco.before.flow.fast
write_violation_counts 10_eco.before.flow.fast "flow fast" $hold_margin
set hold_worst [expr {1e9 * [sta::worst_slack_cmd min]}]

# nothing to mend
if {$hold_worst >= $hold_margin} {
  puts [format "layout: hold WNS %.3f ns meets the margin of %.3f ns, database passed through unchanged" \
    $hold_worst $hold_margin]
  # the copies get the time of the copy, not of their source, so that the
  # files made from them are made again
  foreach suffix {odb def} {
    foreach name {10_eco final} {
      set copy [file join $layout_dir $name.$suffix]
      file copy -force [file join $layout_dir 9_final.$suffix] $copy
      file mtime $copy [clock seconds]
    }
  }
  write_verilog [file join $layout_dir final.v]
  exit 0
}
puts [format "layout: hold WNS %.3f ns under the margin of %.3f ns, %d endpoints to mend" \
  $hold_worst $hold_margin [llength [hold_endpoints $hold_margin]]]

# cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# fill out
# Decap cells are core cells to the placer, so they go with the spacers.
remove_fillers
set decaps 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr decaps
  }
}
puts "layout: fill removed, $decaps decap cells among it"

# hold repair
# Every placed cell is held where it stands, because the repair otherwise
# shifts neighbours to make room for its buffers. Only new and resized cells
# are legalized afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
set_dont_use $::weak_hold_buffers
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_size_down

# delay cells where the repair left an endpoint
# Ports are left to the report, and so is an endpoint whose setup slack at
# this corner cannot take the delay cell's slow-corner delay.
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set delays 0
foreach endpoint [hold_endpoints $hold_margin] {
  if {[string first / $endpoint] < 0} {
    puts "layout: hold left at port $endpoint"
    continue
  }
  set pin [get_pins $endpoint]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < 2.0} {
    puts "layout: hold left at $endpoint, setup slack $setup ns"
    continue
  }
  if {[catch {insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold} message]} {
    puts "layout: hold left at $endpoint, $message"
    continue
  }
  incr delays
}
puts "layout: $delays delay cells inserted by hand"

# changes
set added {}
set resized {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] == "NULL" && ![regexp {__(decap|fill)_[0-9]+$} [lindex $state 0]]} {
    incr removed
  }
}
set touched [lsort -unique $touched]
set masters [dict create]
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
puts "layout: [llength $added] cells added, [llength $resized] resized, $removed removed, [llength $touched] nets touched"
dict for {master count} $masters {
  puts "layout: added $count $master"
}
if {$removed > 0} {
  fail "$removed cells removed by the repair"
}

# kept cells unchanged
foreach name $kept {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    fail "$name was removed"
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    fail "$name was resized"
  }
}

# legalize the new and resized cells alone
foreach inst $resized {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
foreach name $kept {
  set inst [$block findInst $name]
  set origin [lindex [dict get $before $name] 1]
  if {[$inst getLocation] ne $origin} {
    fail "$name was moved from $origin to [$inst getLocation]"
  }
}

# route the touched nets again
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set drc_report [file join $report_dir 10_eco.drc.rpt]
proc route_and_count {drc_report args} {
  detailed_route {*}$args -output_drc $drc_report
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $violations
}
set violations [route_and_count $drc_report -verbose 1]
puts "layout: router violations $violations"
if {$violations > 0} {
  fail "$violations router violations"
}

# antennas
# A rerouted long net can break the ratio again, so repair and route are
# repeated a few times.
set antenna_report [file join $report_dir 10_eco.antenna.rpt]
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

# fill
# Fill may abut the padded cells, as in the finish stage, so their padding is
# taken off first.
set_placement_padding -masters $::npc_side_cells -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

set faults [check_wiring]
if {$faults > 0} {
  fail "$faults wiring faults"
}
set violations [route_and_count $drc_report -check_only]
puts "layout: router violations $violations after fill"
if {$violations > 0} {
  fail "$violations router violations after fill"
}
set antennas [check_antennas -report_file $antenna_report]
puts "layout: antenna violations $antennas after fill"
if {$antennas > 0} {
  fail "$antennas antenna violations after fill"
}

# hold after
extract_parasitics -for_timing -ext_model_file $rc_rules
write_timing_reports 10_eco.after.flow.fast
write_violation_counts 10_eco.after.flow.fast "flow fast" $hold_margin
report_design_area

save_stage 10_eco
write_db [file join $layout_dir final.odb]
write_def [file join $layout_dir final.def]
write_verilog [file join $layout_dir final.v]
