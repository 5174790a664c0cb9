source [file join [file dirname [info script]] common.tcl]

# Release 1.1 on the routed and filled 1.0 block: the clock-select reset also
# holds the core. One gate, core_rst_n & clk_rst_n, takes the place of
# core_rst_n at the reset pins of the core reset synchronizer. The
# synchronizer's test-mode path keeps core_rst_n, so scan keeps sole control
# of the core reset, and nothing else of the block changes.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_signal_layers
set_route_adjustments
set_cell_rules
keep_clock_trees

# start state
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc is_fill {master_name} {
  regexp {__(decap|fill)_[0-9]+$} $master_name
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  expr {[buffer_kind [[$inst getMaster] getName]] eq "buffer"}
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port that a net hangs on through buffers, or ""
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver == "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A net serves the synchronizer alone if each of its loads is a reset pin of
# one of the synchronizer's flops, or a buffer whose net does the same.
proc serves_only {net reset_pins} {
  foreach iterm [loads_of $net] {
    if {[lsearch -exact $reset_pins $iterm] >= 0} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return 0
    }
    set output [output_of $inst]
    if {$output == "" || [$output getNet] == "NULL" || ![serves_only [$output getNet] $reset_pins]} {
      return 0
    }
  }
  return 1
}

# every net that carries a port's signal through buffers
proc buffered_nets {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set nets [list [$port getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [loads_of [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [output_of $inst]
        if {$output != "" && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc distance {point_a point_b} {
  expr {abs([lindex $point_a 0] - [lindex $point_b 0]) + abs([lindex $point_a 1] - [lindex $point_b 1])}
}

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the net of a signal whose nearest load lies closest to a point
proc nearest_net {nets point} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [concat [loads_of $net] [driver_of $net]] {
      if {$iterm == ""} {
        continue
      }
      set here [distance [pin_point $iterm] $point]
      if {$here < $best_distance} {
        set best_distance $here
        set best $net
      }
    }
  }
  return $best
}

# the synchronizer's flops and their reset pins
set flops {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.stage*_reg* [$inst getName]] && [is_flop [$inst getMaster]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 2} {
  fail "found [llength $flops] core reset synchronizer flops, expected 2"
}
set reset_pins {}
foreach flop $flops {
  set pin [$flop findITerm RESET_B]
  if {$pin == "NULL" || [$pin getNet] == "NULL"} {
    fail "[$flop getName] has no connected RESET_B"
  }
  if {[source_port [$pin getNet]] ne "core_rst_n"} {
    fail "[$flop getName]/RESET_B does not hang on core_rst_n through buffers"
  }
  lappend reset_pins $pin
}

# The gate drives the highest pin of each branch that serves the
# synchronizer alone, so the delay cells that the flow put in for removal
# stay behind it and the rest of the core_rst_n tree keeps its loads.
set moved_pins {}
foreach pin $reset_pins {
  while 1 {
    set net [$pin getNet]
    set driver [driver_of $net]
    if {$driver == "" || ![is_buffer [$driver getInst]] || ![serves_only $net $reset_pins]} {
      break
    }
    set pin [[$driver getInst] findITerm A]
  }
  if {[lsearch -exact $moved_pins $pin] < 0} {
    lappend moved_pins $pin
  }
}

# the test-mode path, which keeps core_rst_n
set bypass {}
foreach net [buffered_nets core_rst_n] {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[lsearch -exact $reset_pins $iterm] < 0 && ![is_buffer $inst]} {
      lappend bypass "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
    }
  }
}
if {[llength $bypass] != 1} {
  fail "core_rst_n reaches [llength $bypass] pins besides the synchronizer, expected the test-mode mux alone: $bypass"
}
puts "layout: test-mode path of the core reset left on core_rst_n at $bypass"

# The gate's core_rst_n input comes from the branch nearest the port.
set reset_net ""
set reset_depth 1e9
foreach pin $moved_pins {
  set net [$pin getNet]
  set depth [lsearch -exact [buffered_nets core_rst_n] $net]
  if {$depth >= 0 && $depth < $reset_depth} {
    set reset_depth $depth
    set reset_net $net
  }
  puts "layout: reset pin moved to the gate: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$net getName]"
}
if {$reset_net == ""} {
  fail "no branch of core_rst_n found for the gate"
}

# place beside the loads
set x 0
set y 0
foreach pin $moved_pins {
  set point [pin_point $pin]
  incr x [lindex $point 0]
  incr y [lindex $point 1]
}
set target [list [expr {$x / [llength $moved_pins]}] [expr {$y / [llength $moved_pins]}]]
set select_net [nearest_net [buffered_nets clk_rst_n] $target]
if {$select_net == ""} {
  fail "no net of clk_rst_n found for the gate"
}

# netlist change
global_route -start_incremental
set old_nets [lmap pin $moved_pins {$pin getNet}]
set master [$db findMaster sky130_fd_sc_hd__and2_1]
set gate [odb::dbInst_create $block $master core_reset_in_gate]
set gate_net [odb::dbNet_create $block core_reset_in_n]
# The removal delay cells are dont_touch from the tree stage on, which also
# bars a change of their input net, so the mark is lifted for the move alone.
foreach pin $moved_pins {
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $gate_net
  $inst setDoNotTouch $kept
}
[$gate findITerm A] connect $select_net
[$gate findITerm B] connect $reset_net
[$gate findITerm X] connect $gate_net
global_connect
puts "layout: core_reset_in_gate (and2_1): A [$select_net getName], B [$reset_net getName], X core_reset_in_n"

# Fill near the loads is taken out and every placed cell is locked, so that
# legalization puts the gate in a free site without moving a start cell.
set window 20000
set cleared 0
foreach inst [$block getInsts] {
  if {![is_fill [[$inst getMaster] getName]]} {
    continue
  }
  if {[distance [$inst getLocation] $target] <= $window} {
    odb::dbInst_destroy $inst
    incr cleared
  }
}
puts "layout: $cleared fill cells cleared within [expr {$window / 1000}] um of the loads"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
$gate setLocation [lindex $target 0] [lindex $target 1]
$gate setPlacementStatus PLACED
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The padding of the npc cells kept the gate off them. The finish stage let
# fill abut them, so the check runs without it.
set_placement_padding -masters $::npc_side_cells -left 0 -right 0
check_placement
puts "layout: core_reset_in_gate placed at [$gate getLocation], [format %.2f [expr {[distance [$gate getLocation] $target] / 1000.0}]] um from the loads' centre"

# route the touched nets again
set touched [lsort -unique [list $gate_net $select_net $reset_net {*}$old_nets]]
foreach net $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "layout: [llength $touched] nets routed again: [lmap net $touched {$net getName}]"

set drc_report [file join $report_dir eco1.drc.rpt]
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

set antenna_report [file join $report_dir eco1.antenna.rpt]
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
puts "layout: [llength $added] cells added ([join $added {, }]), $resized resized, $moved moved, $removed removed"
if {$resized + $moved + $removed > 0 || [llength $added] != 1} {
  fail "the ECO changed more than the one gate"
}
report_design_area

# The router also redoes a few wires far from the change, as it does on a
# routed 1.0 block with no change at all, so only the touched nets are taken
# from this session and every other wire is kept from the start.
write_def [file join $layout_dir eco1.routed.def]
set channel [open [file join $layout_dir eco1.nets] w]
foreach net $touched {
  puts $channel [$net getName]
}
close $channel

# The DEF lists the supply pins first, and a database read from it takes
# that order, which the abstract view follows, so the database's own order
# is written out for the splice.
set channel [open [file join $layout_dir eco1.pins] w]
foreach bterm [$block getBTerms] {
  puts $channel [$bterm getName]
}
close $channel
