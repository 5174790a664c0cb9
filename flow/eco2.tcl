source [file join [file dirname [info script]] scan_rules.tcl]
source [file join [file dirname [info script]] common.tcl]

# release 1.2 on the routed 1.1 block
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set_signal_layers
set_route_adjustments
set_cell_rules
keep_clock_trees

# The 1.1 database was read back from a DEF and holds no supply rules, so
# new cells and fill would be left off the supplies.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}

# start state
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc is_fill {master_name} {
  regexp {__(decap|fill)_[0-9]+$} $master_name
}

proc flops_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [is_flop [$inst getMaster]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc flops_expected {pattern count} {
  set found [flops_matching $pattern]
  if {[llength $found] != $count} {
    fail "found [llength $found] flops matching $pattern, expected $count"
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# the first cell above a net that is not a buffer
proc source_cell {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[buffer_kind [[$inst getMaster] getName]] ne "buffer"} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The synchronized reset leaves its synchronizer through the test-mode
# bypass mux, whose data input carries the second stage.
proc reset_source {net sync} {
  set cell [source_cell $net]
  if {$cell == ""} {
    return ""
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver != "" && [string match "$sync.stage2_reg*" [[$driver getInst] getName]]} {
        return $cell
      }
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

set changed_nets {}
set new_cells {}

proc new_cell {master_name name point} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::changed_nets $net
  return $net
}

proc note_net {net} {
  lappend ::changed_nets $net
}

# ring interface registers
set position [flops_expected u_ring_if.position_reg* 2]
set select [flops_expected u_ring_if.sel_reg* 1]
set live [flops_expected u_ring_if.sel_live_reg* 1]
set hold [flops_expected u_ring_if.hold_reg* 1]
set overlap_flops [concat $position $select $live]

# Each of the four flops must be on the clock-select reset, and the hold
# register on the ring reset.
set select_net [pin_net $live RESET_B]
foreach flop $overlap_flops {
  set net [pin_net $flop RESET_B]
  if {[reset_source $net u_clock_mux.u_reset_sync_ring] == ""} {
    fail "[$flop getName]/RESET_B is not on the clock-select reset"
  }
}
set ring_net [pin_net $hold RESET_B]
if {[reset_source $ring_net u_ring_reset_sync] == ""} {
  fail "[$hold getName]/RESET_B is not on the ring reset"
}
puts "layout: clock-select reset [$select_net getName], ring reset [$ring_net getName]"

# overlap reset
global_route -start_incremental
set overlap_net [new_net u_ring_if.overlap_rst_n]
set gate [new_cell sky130_fd_sc_hd__or2_1 u_ring_if.overlap_rst_gate [centroid $overlap_flops]]
foreach flop $overlap_flops {
  note_net [pin_net $flop RESET_B]
  move_pin [$flop findITerm RESET_B] $overlap_net
}
[$gate findITerm A] connect $ring_net
[$gate findITerm B] connect $select_net
[$gate findITerm X] connect $overlap_net
note_net $ring_net
note_net $select_net
puts "layout: [$gate getName] (or2_1) drives RESET_B of [lmap flop $overlap_flops {$flop getName}]"

# the live select follows CLK_SEL in the clock-select reset
set live_d [$live findITerm D]
set live_old [pin_net $live D]
set live_net [new_net u_ring_if.sel_live_next]
set mux [new_cell sky130_fd_sc_hd__mux2_1 u_ring_if.sel_live_reset_mux [centre $live]]
move_pin $live_d $live_net
[$mux findITerm A1] connect $live_old
[$mux findITerm A0] connect [pin_net $select Q]
[$mux findITerm S] connect $select_net
[$mux findITerm X] connect $live_net
note_net $live_old
note_net [pin_net $select Q]
puts "layout: [$mux getName] (mux2_1) ahead of [$live getName]/D"

# the clock-select reset sets the port hold
set hold_d [$hold findITerm D]
set hold_old [pin_net $hold D]
set hold_net [new_net u_ring_if.hold_next]
set hold_gate [new_cell sky130_fd_sc_hd__or2b_1 u_ring_if.hold_set_gate [centre $hold]]
move_pin $hold_d $hold_net
[$hold_gate findITerm A] connect $hold_old
[$hold_gate findITerm B_N] connect $select_net
[$hold_gate findITerm X] connect $hold_net
note_net $hold_old
puts "layout: [$hold_gate getName] (or2b_1) ahead of [$hold getName]/D"

# flops out of reset
set released [concat \
  [flops_expected u_ring_if.mbx_write_reg* 1] \
  [flops_expected u_ring_if.mbx_addr_reg* 8] \
  [flops_expected u_ring_if.mbx_wdata_reg* 32] \
  [flops_expected u_cfg_link.cfg_addr* 8] \
  [flops_expected u_cfg_link.cfg_data* 32] \
  [flops_expected u_sweep.nco_word* 24]]

# reset flops below a net, through buffers
proc reset_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_kind [[$inst getMaster] getName]] eq "buffer"} {
      set output [[$inst findITerm X] getNet]
      if {$output == "NULL"} {
        return ""
      }
      set below [reset_sinks $output]
      if {$below == ""} {
        return ""
      }
      lappend sinks {*}$below
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend sinks $inst
    } else {
      return ""
    }
  }
  return $sinks
}

proc all_released {insts} {
  foreach inst $insts {
    if {![dict exists $::released_names [$inst getName]]} {
      return 0
    }
  }
  return [expr {[llength $insts] > 0}]
}

# A reset branch whose every flop leaves reset keeps its buffers and wires,
# and the buffer at its top takes the tie, so that no start cell is left
# driving nothing. The remaining flops are tied at their own pins.
set released_names [dict create]
foreach flop $released {
  dict set released_names [$flop getName] 1
}
set branch_tops {}
set direct {}
foreach flop $released {
  set net [pin_net $flop RESET_B]
  set top ""
  while 1 {
    set driver [driver_of $net]
    if {$driver == "" || [buffer_kind [[[$driver getInst] getMaster] getName]] ne "buffer"} {
      break
    }
    if {![all_released [reset_sinks $net]]} {
      break
    }
    set top [$driver getInst]
    set net [[$top findITerm A] getNet]
  }
  if {$top == ""} {
    lappend direct $flop
  } elseif {[lsearch -exact $branch_tops $top] < 0} {
    lappend branch_tops $top
  }
}

# One tie cell serves each group of direct flops within 80 um of the
# group's first flop, and each branch top.
set tie_index 0
proc add_tie {pins} {
  set insts [lmap iterm $pins {$iterm getInst}]
  set tie_net [new_net eco2_tie_hi_$::tie_index]
  set tie [new_cell sky130_fd_sc_hd__conb_1 eco2_tie_$::tie_index [centroid $insts]]
  [$tie findITerm HI] connect $tie_net
  foreach iterm $pins {
    note_net [$iterm getNet]
    move_pin $iterm $tie_net
  }
  incr ::tie_index
  return $tie
}

foreach top $branch_tops {
  set count [llength [reset_sinks [[$top findITerm X] getNet]]]
  set tie [add_tie [list [$top findITerm A]]]
  puts "layout: [$tie getName] (conb_1) ties the input of [$top getName] ([[$top getMaster] getName]), whose branch holds $count released flops"
}
set reach 80000
set left $direct
while {[llength $left] > 0} {
  lassign [centre [lindex $left 0]] seed_x seed_y
  set group {}
  set rest {}
  foreach flop $left {
    lassign [centre $flop] x y
    if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
      lappend group $flop
    } else {
      lappend rest $flop
    }
  }
  set tie [add_tie [lmap flop $group {$flop findITerm RESET_B}]]
  puts "layout: [$tie getName] (conb_1) ties RESET_B of [llength $group] flops high"
  set left $rest
}
puts "layout: [llength $released] flops taken out of reset, [llength $direct] of them at their pins, by $tie_index tie cells"

# every touched net must keep a load
set emptied {}
foreach net [lsort -unique $changed_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    lappend emptied [$net getName]
  }
}
if {[llength $emptied] > 0} {
  fail "nets left without a load: $emptied"
}
global_connect

# Fill near each new cell is taken out and every placed cell is locked, so
# that legalization puts the new cells in free sites without moving a start
# cell.
set window 15000
set cleared 0
foreach inst [$block getInsts] {
  if {![is_fill [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  foreach cell $new_cells {
    lassign [$cell getLocation] cx cy
    if {abs($x - $cx) <= $window && abs($y - $cy) <= $window} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "layout: $cleared fill cells cleared within [expr {$window / 1000}] um of the new cells"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach cell $new_cells {
  $cell setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# The finish stage let fill abut the padded tie cells, so the check runs
# without the padding, which has kept the new cells off their neighbours.
set_placement_padding -masters $::npc_side_cells -left 0 -right 0
check_placement
foreach cell $new_cells {
  puts "layout: [$cell getName] placed at [$cell getLocation]"
}

# route the touched nets again
set touched [lsort -unique $changed_nets]
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Every other wire is set FIXED while the router runs, so that it keeps
# them as they are instead of moving them aside for the new routes.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $touched $net] < 0 && [$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend held_nets $net
  }
}
puts "layout: [llength $held_nets] untouched nets held"
global_route -end_incremental
puts "layout: [llength $touched] nets routed again"

set drc_report [file join $report_dir eco2.drc.rpt]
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

foreach net $held_nets {
  $net setWireType ROUTED
}

set antenna_report [file join $report_dir eco2.antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
puts "layout: antenna violations $antennas"
if {$antennas > 0} {
  fail "$antennas antenna violations"
}

# fill
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

set faults [check_wiring]
if {$faults > 0} {
  fail "$faults wiring faults"
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  fail "[llength $floating] supply pins on no supply net: [lrange $floating 0 9]"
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

# changes against the start
set added {}
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    if {![is_fill $master_name]} {
      lappend added "$name ($master_name)"
    }
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if {[is_fill $old_master] || [is_fill $master_name]} {
    continue
  }
  if {$old_master ne $master_name} {
    puts "layout: error: $name resized from $old_master to $master_name"
    incr resized
  }
  if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    puts "layout: error: $name moved from $old_location to [$inst getLocation]"
    incr moved
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] == "NULL" && ![is_fill [lindex $state 0]]} {
    puts "layout: error: $name removed"
    incr removed
  }
}
puts "layout: [llength $added] cells added, $resized resized, $moved moved, $removed removed"
if {$resized + $moved + $removed > 0 || [llength $added] != [llength $new_cells]} {
  fail "the ECO changed more than its own cells"
}
report_design_area

write_db [file join $layout_dir final.odb]
write_def [file join $layout_dir final.def]
write_verilog [file join $layout_dir final.v]
set channel [open [file join $layout_dir eco2.nets] w]
foreach net $touched {
  puts $channel [$net getName]
}
close $channel
