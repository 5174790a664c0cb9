# split feeds and part twins on the routed block
# The clock-tree stage gives a part inverter that would drive more than five
# nodes a twin beside it on the same feed (flow/core_tree.tcl), and starts
# the FFT's two feeds at a clkinv_8 each. With the part inverter and a
# clkinv_16 twin at its end, the FFT's west feed of 1,376 um reached
# 0.485 ns at ss (R80), and a clkinv_4 twin left it at 0.480 ns once routed
# again (R85). A clkinv_16 in front of it took the gate's output to 0.32 ns
# and the duty-cycle distortion of the FFT's sinks to 0.23 ns (R83).
#
# So the first cell of each feed of such a gate becomes a bufinv_16 and the
# twin a clkinv_8. The bufinv_16 loads the gate with 0.007 pF, and its rise
# is slower than its fall by about 0.13 ns, the other way from the rest of
# the tree, which turned the FFT's distortion from -0.17 to +0.12 ns (R88).
# A part of a split feed whose net is over part_max gets a twin beside it on
# the feed, which takes the nodes on one side of a straight cut, as in the
# clock-tree stage: the FFT's east part net of 1,172 um with five nodes read
# 0.451 ns in the clock-net check (R86). The slews are read on wires
# extracted with the kit's maximum RC rules.

set tree_split_feeds {fft}
set tree_split_feed_cell sky130_fd_sc_hd__bufinv_16
set tree_split_twin_cell sky130_fd_sc_hd__clkinv_8
set tree_moved {}

proc tree_twins {} {
  set twins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^gate_tree_.+_twin_inv$} [$inst getName]]} {
      lappend twins $inst
    }
  }
  return $twins
}

proc tree_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives no net"
}

proc tree_input_net {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net == "NULL"} {
    fail "[$inst getName] has no input net"
  }
  return $net
}

# Returns the nets to route again.
proc split_feed_drivers {rc_rules feed_max} {
  set block [ord::get_db_block]
  extract_parasitics -for_timing -ext_model_file $rc_rules
  set nets {}
  foreach twin [tree_twins] {
    set name [$twin getName]
    set feed [tree_input_net $twin]
    set feed_slew [worst_slew_of_nets [list $feed]]
    puts [format "layout: twin %s, feed %.3f ns, own net %.3f ns" $name $feed_slew \
      [worst_slew_of_nets [list [tree_output_net $twin]]]]
    if {![regexp {^gate_tree_(.+)_l1_[0-9]+_twin_inv$} $name -> gate]
        || [lsearch -exact $::tree_split_feeds $gate] < 0 || $feed_slew <= $feed_max} {
      continue
    }
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {_l0_[0-9]+_inv$} [$driver getName]]} {
      fail "feed of twin $name has no first inverter"
    }
    set gated [tree_input_net $driver]
    lappend nets $gated
    foreach iterm [$gated getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {_l0_[0-9]+_inv$} [$inst getName]]} {
        continue
      }
      set size $::tree_split_feed_cell
      puts "layout: [$inst getName] [regsub {sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] to\
        [regsub {sky130_fd_sc_hd__} $size {}]"
      replace_cell [$inst getName] $size
      lappend ::tree_moved $inst
      lappend nets [tree_output_net $inst]
    }
    puts "layout: $name [regsub {sky130_fd_sc_hd__} [[$twin getMaster] getName] {}] to\
      [regsub {sky130_fd_sc_hd__} $::tree_split_twin_cell {}]"
    replace_cell $name $::tree_split_twin_cell
    lappend ::tree_moved $twin
    lappend nets $feed [tree_output_net $twin]
  }
  return $nets
}

# Returns the nets to route again.
# The slews are those of the extraction before the first step.
proc twins_for_parts {part_max} {
  set block [ord::get_db_block]
  set nets {}
  foreach part [$block getInsts] {
    set name [$part getName]
    if {![regexp {^gate_tree_(.+)_l1_[0-9]+_inv$} $name -> gate]
        || [lsearch -exact $::tree_split_feeds $gate] < 0
        || [$block findInst [regsub {_inv$} $name {_twin_inv}]] != "NULL"} {
      continue
    }
    set feed [tree_input_net $part]
    set part_net [tree_output_net $part]
    set slew [worst_slew_of_nets [list $part_net]]
    puts [format "layout: part %s, feed %.3f ns, own net %.3f ns" $name [worst_slew_of_nets [list $feed]] $slew]
    if {$slew <= $part_max} {
      continue
    }

    # the nodes on the far side of a cut across the longer extent
    set nodes {}
    foreach iterm [$part_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend nodes [list $iterm $x $y]
      }
    }
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $nodes]
    set moved [lrange $sorted [expr {[llength $sorted] - [llength $sorted] / 2}] end]

    foreach net [list $feed $part_net] {
      $net setDoNotTouch 0
    }
    set own [odb::dbNet_create $block [regsub {_inv$} $name {_twin_clock}]]
    $own setSigType CLOCK
    set box [$part getBBox]
    set twin [odb::dbInst_create $block [$part getMaster] [regsub {_inv$} $name {_twin_inv}]]
    $twin setOrient [$part getOrient]
    $twin setLocation [$box xMax] [$box yMin]
    $twin setPlacementStatus PLACED
    lappend ::tree_moved $twin
    [$twin findITerm A] connect $feed
    [$twin findITerm Y] connect $own
    foreach node $moved {
      set iterm [lindex $node 0]
      $iterm disconnect
      $iterm connect $own
    }
    foreach net [list $feed $part_net $own] {
      $net setDoNotTouch 1
    }
    puts "layout: part $name gets a twin for [llength $moved] of its [llength $nodes] nodes"
    lappend nets $feed $part_net $own
  }
  return $nets
}

# Only the new twins and the resized inverters move: every other cell is
# held where it stands.
proc place_twins {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::tree_moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The feeds keep to met3 and met4 and the wide rule, as in the route stage.
proc route_twin_nets {nets drc_report antenna_report} {
  foreach net $nets {
    if {[$net getNonDefaultRule] != "NULL"} {
      keep_nets_on_layers [list $net] met3-met4
    }
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setDoNotTouch 1
  }
  global_route -end_incremental
  set violations [route_and_count $drc_report -verbose 1]
  puts "layout: router violations $violations"
  if {$violations > 0} {
    fail "$violations router violations after the twins"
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

# The whole step. On the new routes each twin's feed and nets must stay
# within slew_last; the stage fails otherwise, and so it does if a net has
# no slew.
proc split_feeds_and_twins {rc_rules feed_max part_max slew_last drc_report antenna_report} {
  global_route -start_incremental
  set nets [split_feed_drivers $rc_rules $feed_max]
  lappend nets {*}[twins_for_parts $part_max]
  set nets [lsort -unique $nets]
  puts "layout: [llength $nets] nets of the twins routed again"
  if {[llength $nets] > 0} {
    place_twins
    route_twin_nets $nets $drc_report $antenna_report
  } else {
    global_route -end_incremental
  }
  extract_parasitics -for_timing -ext_model_file $rc_rules
  foreach twin [tree_twins] {
    set feed [tree_input_net $twin]
    set own [tree_output_net $twin]
    set feed_slew [worst_slew_of_nets [list $feed]]
    set own_slew [worst_slew_of_nets [list $own]]
    if {$feed_slew <= 0.0 || $own_slew <= 0.0} {
      fail "no slew read at twin [$twin getName]"
    }
    puts [format "layout: twin %s on the new routes, input net %.3f ns, own net %.3f ns" [$twin getName] \
      $feed_slew $own_slew]
    if {$feed_slew > $slew_last || $own_slew > $slew_last} {
      fail [format "twin %s at %.3f and %.3f ns, over %.3f ns" [$twin getName] $feed_slew $own_slew $slew_last]
    }
  }
  foreach net $nets {
    set slew [worst_slew_of_nets [list $net]]
    puts [format "layout: %s %.3f ns on the new routes" [$net getName] $slew]
    if {$slew > $slew_last} {
      fail [format "%s at %.3f ns over %.3f ns" [$net getName] $slew $slew_last]
    }
  }
}
