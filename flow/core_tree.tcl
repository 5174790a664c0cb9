# core clock tree
# The core clock leaves the mux on buffer trunks and on the clock gates,
# which all stand beside the mux. A trunk, a clkbuf_16 that drives the long
# feed, reaches a root in each region of ungated sinks, and two levels and
# the leaves below it split the sinks into compact groups of near equal
# count. A gate sees the true clock at the mux output, so its enable has a
# whole cycle, and drives four inverters: the first beside it, which carries
# the clock to the gate's sinks (the FFT's gate has one for each part), one
# at each part of them, a level of nodes and the leaves. Every path from the mux output has four inverters, and the
# buffers keep the polarity.

# The buffer trunks load the mux output with 0.008 pF each, where inverter
# trunks took 0.038 pF, which leaves room for the 17 gates at 0.43 ns of
# slew. A repeater on each feed keeps its edge sharp.
set core_trunk_cells {}
set core_tree_repeaters {north_west 1 north_east 1 south_west 1 south_middle 1 south_east 1}

# A gate's first inverter carries its feed to at most gate_parts part
# inverters, each over about gate_part_nodes nodes, each node drives up to
# gate_node_fanout leaves, and a feed over gate_repeat_um gets a buffer
# halfway. A third part on the FFT's feed took its edge to 0.48 ns, and one
# part for the sequencer's 409 sinks made it 0.06 ns the latest. With its two part inverters at their
# centroids the FFT's feed reached 0.469 ns, so they move a share
# gate_part_pull of the way toward the gate. With 15% the sequencer's feed of
# 1,611 um reached 0.458 ns against the clock nets' 0.45 ns (R59), with 20%
# the peak search's unrepeated feed of 1,822 um reached 0.495 ns (R69), and a
# quarter keeps every feed under 0.43 ns (R68).
#
# The gates of gate_split_feeds have a first inverter for each part. The
# FFT's one feed detoured round the FFT banks to 1,749 um of wire for a
# 1,396 um bounding box and gave its two part inverters 0.60 ns edges at ss
# in the 3.0 layout (R32), where single-load feeds of that length stay near
# 0.41 ns. A repeater on every feed whose branches add up to over
# gate_repeat_um (R33) also repeated the registers' and the sequencer's feeds
# and took the insertion to 3.79 ns, and a first inverter for each part of
# every two-part gate (R34) doubled the load on the gates' outputs, whose
# 0.40 ns edges took the duty-cycle distortion to 0.30 ns, so only the FFT
# splits, and its first inverters are at most clkinv_8, which together load
# the gate as one clkinv_16.
set gate_split_feeds {fft}
set gate_split_sizes {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8}
# With a clkinv_8 each, the FFT's feeds of 1,420 and 1,409 um reached 0.41
# and 0.47 ns (R35), and with the part inverters moved a quarter of the way
# toward the gate the second feed still reached 0.507 ns (R38): it ran on
# through the corridor to its part inverter after the channel between u_fft0
# and u_env1, whose mouth it had crossed in short pieces. A split feed's part
# inverter therefore stands where the feed leaves the macro row, at the
# corridor end of the channel through which the path from the gate to the
# part is shortest, and the part's net, driven by a clkinv_16, carries the
# clock on from there.
# The peak search's feed of 1,762 um to two parts in the corridor ran along
# the soft-bus band on 510 um of met1 and reached 0.567 ns (R54), and 0.619 ns
# with 650 um of met1 once its part left the band (R56), so a feed gets its
# buffer from 1,700 um on; the sequencer's and the registers' feeds stay
# under 1,550 um.
set gate_level_cell sky130_fd_sc_hd__clkinv_16
set gate_part_nodes 4
set gate_parts 2
set gate_node_fanout 4
set gate_repeat_um 1700.0
set gate_part_pull 0.25
set gate_part_fanout 5

# A last-level node may take one leaf over its fanout once wide clusters are
# halved. In a gate tree such a node gets siblings instead when the star wire
# from it to its leaves passes gate_node_wire_um: the score table's node with
# five leaves over 1,793 um of star wire (0.5 mm by 0.6 mm) gave them 0.58 ns
# edges at ss in the 3.0 layout (R32). Splitting every node over four leaves
# (R34) also split the sweep's, whose part inverter then drove five nodes at
# 0.50 ns; every other five-leaf node of R32 stays under 1,100 um. The nodes
# of such a split are named _far_, and the layout routes the net that feeds
# them with the wide rule of the feeds.
set tree_fanout_slack 1
set gate_node_wire_um 0.0

# The soft-bus tree is built toward the decoder's 3.0 ns: its roots are
# balanced to 2.8 ns on the trial route, with the SDC's 5% late derate. Its
# trunks are buffers, whose balanced edges keep the duty cycle on the long
# feeds, so each root drives its leaves directly.
set fec_tree_repeaters {west 4 east 4}
set fec_tree_target 2.8
set core_leaf_size 22
set core_leaf_fanout 5
set core_leaf_span 250.0
set tree_leaf_strong_ff 65.0
set tree_macro_halo 6.0
set tree_cut_window 0.1

proc tree_point_clear {x y} {
  global tree_macro_boxes tree_macro_halo
  foreach box $tree_macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $tree_macro_halo}]
    set y0 [expr {$y0 - $tree_macro_halo}]
    set x1 [expr {$x1 + $tree_macro_halo}]
    set y1 [expr {$y1 + $tree_macro_halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      return [tree_point_clear $x $y]
    }
  }
  return [list $x $y]
}

# A point on a macro moves off it on the side that faces the target. The
# halfway point of the peak search's feed fell on u_env1 and moved to its
# north edge, which left 1,356 um of wire and both parts behind the buffer,
# at 0.522 ns (R57).
proc tree_point_clear_toward {x y tx ty} {
  global tree_macro_boxes tree_macro_halo
  foreach box $tree_macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $tree_macro_halo}]
    set y0 [expr {$y0 - $tree_macro_halo}]
    set x1 [expr {$x1 + $tree_macro_halo}]
    set y1 [expr {$y1 + $tree_macro_halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {$ty <= $y0} {
        set y $y0
      } elseif {$ty >= $y1} {
        set y $y1
      } elseif {$tx <= $x0} {
        set x $x0
      } else {
        set x $x1
      }
      return [tree_point_clear $x $y]
    }
  }
  return [list $x $y]
}

# The soft-bus band's met3 tracks carry the soft bus, so a feed that runs
# along the band to a part inverter in it drops to met1: the peak search's
# feed took 510 um of met1 there and reached 0.567 ns (R54). A point in the
# band moves to a row above its north edge, on the side of the gates.
proc tree_point_above_band {x y} {
  set region [[ord::get_db_block] findRegion soft_bus_stage1]
  if {$region eq "NULL"} {
    fail "no soft-bus region to find the band from"
  }
  set box [lindex [$region getBoundaries] 0]
  set bottom [expr {[$box yMin] / double($::tree_dbu)}]
  set top [expr {[$box yMax] / double($::tree_dbu)}]
  if {$y >= $bottom && $y < $top} {
    return [tree_point_clear $x [expr {$top + 2.72}]]
  }
  return [list $x $y]
}

# True when some loads lie north and some south of one macro.
proc tree_spans_macro_row {loads} {
  foreach box $::tree_macro_boxes {
    lassign $box x0 y0 x1 y1
    set north 0
    set south 0
    foreach load $loads {
      set y [lindex $load 2]
      if {$y > $y1} {
        set north 1
      } elseif {$y < $y0} {
        set south 1
      }
    }
    if {$north && $south} {
      return 1
    }
  }
  return 0
}

# Splits {iterm x y} entries into count groups. Each cut is a straight line
# across x or y within a window around the even split, at the place where
# the two halves have the smallest sum of width and height, so that groups do
# not reach across a macro row.
proc tree_partition {loads count {window 0.1}} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set first [expr {$count / 2}]
  set total [llength $loads]
  set ideal [expr {($total * $first + $count / 2) / $count}]
  lassign [tree_best_cut $loads $ideal $window] sorted half
  return [concat [tree_partition [lrange $sorted 0 [expr {$half - 1}]] $first $window] \
    [tree_partition [lrange $sorted $half end] [expr {$count - $first}] $window]]
}

proc tree_best_cut {loads ideal window} {
  set total [llength $loads]
  set low [expr {max(1, int($ideal - $window * $total))}]
  set high [expr {min($total - 1, int(ceil($ideal + $window * $total)))}]
  set best_cost 1e18
  set best {}
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $loads]
    set xs [lmap load $sorted {lindex $load 1}]
    set ys [lmap load $sorted {lindex $load 2}]
    # extents of every prefix and suffix
    set prefix {}
    lassign [list 1e18 -1e18 1e18 -1e18] x0 x1 y0 y1
    foreach x $xs y $ys {
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
      lappend prefix [expr {$x1 - $x0 + $y1 - $y0}]
    }
    set suffix [lrepeat $total 0.0]
    lassign [list 1e18 -1e18 1e18 -1e18] x0 x1 y0 y1
    for {set index [expr {$total - 1}]} {$index >= 0} {incr index -1} {
      set x [lindex $xs $index]
      set y [lindex $ys $index]
      set x0 [expr {min($x0, $x)}]
      set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y)}]
      lset suffix $index [expr {$x1 - $x0 + $y1 - $y0}]
    }
    for {set index $low} {$index <= $high} {incr index} {
      set cost [expr {[lindex $prefix [expr {$index - 1}]] + [lindex $suffix $index]}]
      if {$cost < $best_cost - 1e-6} {
        set best_cost $cost
        set best [list $sorted $index]
      }
    }
  }
  return $best
}

# Halves every group that spans more than core_leaf_span microns (width
# plus height), as sparse sinks would otherwise share one long leaf net.
proc tree_split_wide {groups} {
  set result {}
  foreach group $groups {
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 1 && $span > $::core_leaf_span} {
      lappend result {*}[tree_split_wide [tree_partition $group 2 0.4]]
    } else {
      lappend result $group
    }
  }
  return $result
}

proc tree_centroid {loads} {
  set count [expr {double([llength $loads])}]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap load $loads {lindex $load 1}]] / $count}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap load $loads {lindex $load 2}]] / $count}]
  return [tree_point_clear $x $y]
}

proc tree_load {iterm} {
  global tree_dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm [expr {$x / double($tree_dbu)}] [expr {$y / double($tree_dbu)}]]
}

# Moves a sink's clock pin to a tree net. Cells kept from repair, such as
# the soft-bus registers and the lane gates, are released only for the move.
proc tree_move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc tree_remove_stage {inst} {
  set net [[tree_output $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ::tree_cells_added -1
}

# one inverter of the tree at a point, driven by a net; returns its output net
proc tree_stage {master_name x y input_net name} {
  global tree_dbu tree_cells_added
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master ${name}_[expr {[string match *clkbuf* $master_name] ? "buf" : "inv"}]]
  set left [expr {round(($x - [$master getWidth] / 2.0 / $tree_dbu) * $tree_dbu)}]
  set bottom [expr {round(($y - [$master getHeight] / 2.0 / $tree_dbu) * $tree_dbu)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [tree_output $inst] connect $net
  incr tree_cells_added
  return $net
}

# The leaf inverter of a cluster is sized by its estimated load: 1.8 fF for
# each clock pin and 0.25 fF for each micron of the cluster's width and
# height. Above tree_leaf_strong_ff a clkinv_8 would give the sinks more than
# the 0.15 ns of clock-pin slew allowed at the typical corner.
proc tree_leaf_cell {cluster} {
  set xs [lmap load $cluster {lindex $load 1}]
  set ys [lmap load $cluster {lindex $load 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set load [expr {1.8 * [llength $cluster] + 0.25 * $span}]
  if {$load > $::tree_leaf_strong_ff} {
    return sky130_fd_sc_hd__clkinv_16
  }
  if {[llength $cluster] >= 8} {
    return sky130_fd_sc_hd__clkinv_8
  }
  return sky130_fd_sc_hd__clkinv_4
}

# Builds the levels of fanouts below a net, then one leaf inverter for each
# cluster of about core_leaf_size loads.
proc tree_grow {net loads fanouts name {anchor {}} {cell sky130_fd_sc_hd__clkinv_16} {leaf_cell ""}} {
  global core_leaf_size core_leaf_fanout tree_cut_window
  set groups [list [list $net $loads]]
  set last [expr {[llength $fanouts] - 1}]
  for {set level 0} {$level <= $last} {incr level} {
    set next {}
    foreach entry $groups {
      lassign $entry parent group

      # A node of the last level drives at most core_leaf_fanout leaves, so
      # a large group gets more nodes.
      set count [lindex $fanouts $level]
      if {$level == $last} {
        set leaves [expr {max(1, round(double([llength $group]) / $core_leaf_size))}]
        set count [expr {max($count, int(ceil(double($leaves) / $core_leaf_fanout)))}]
      }
      foreach part [tree_partition $group $count $tree_cut_window] {
        lassign [tree_centroid $part] x y
        if {$level == 0 && [llength $anchor] == 2} {
          lassign $anchor x y
        }
        set stage_cell [expr {[llength $cell] > 1 ? [lindex $cell $level] : $cell}]
        set child [tree_stage $stage_cell $x $y $parent ${name}_l${level}_[llength $next]]
        lappend next [list $child $part]
      }
    }
    set groups $next
  }

  # Sparse groups give more leaves than planned once wide clusters are
  # halved, and such a node gets siblings on its own input net.
  set leaves 0
  set extra 0
  foreach entry $groups {
    lassign $entry parent group
    set count [expr {max(1, round(double([llength $group]) / $core_leaf_size))}]
    set clusters [tree_split_wide [tree_partition $group $count $tree_cut_window]]
    set nodes [list $parent]
    set star 0.0
    if {$::gate_node_wire_um > 0.0 && [llength $clusters] > $core_leaf_fanout} {
      set box [[[$parent getFirstOutput] getInst] getBBox]
      set nx [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tree_dbu}]
      set ny [expr {([$box yMin] + [$box yMax]) / 2.0 / $::tree_dbu}]
      foreach cluster $clusters {
        lassign [tree_centroid $cluster] cx cy
        set star [expr {$star + abs($cx - $nx) + abs($cy - $ny)}]
      }
    }
    set limit [expr {$core_leaf_fanout + ($star > $::gate_node_wire_um && $::gate_node_wire_um > 0.0 ? 0 : $::tree_fanout_slack)}]
    if {[llength $fanouts] > 0 && [llength $clusters] > $limit} {
      set node [[$parent getFirstOutput] getInst]
      set input [[$node findITerm A] getNet]
      set entries [lmap cluster $clusters {list $cluster {*}[tree_centroid $cluster]}]
      set parts [tree_partition $entries [expr {int(ceil(double([llength $clusters]) / $core_leaf_fanout))}] 0.0]
      set nodes {}
      foreach part $parts {
        set members [concat {*}[lmap entry $part {lindex $entry 0}]]
        lassign [tree_centroid $members] x y
        set kind [expr {[llength $clusters] > $core_leaf_fanout + $::tree_fanout_slack ? "extra" : "far"}]
        lappend nodes [tree_stage sky130_fd_sc_hd__clkinv_16 $x $y $input ${name}_l${last}_${kind}_[incr extra]]
      }
      set clusters [lmap part $parts {lmap entry $part {lindex $entry 0}}]
      tree_remove_stage $node
    } else {
      set clusters [list $clusters]
    }
    foreach node $nodes part $clusters {
      foreach cluster $part {
        lassign [tree_centroid $cluster] x y
        set master [expr {$leaf_cell ne "" ? $leaf_cell : [tree_leaf_cell $cluster]}]
      set child [tree_stage $master $x $y $node ${name}_leaf_[incr ::tree_leaf_index]]
        foreach load $cluster {
          tree_move_pin [lindex $load 0] $child
        }
        incr leaves
      }
    }
  }
  puts [format "layout: %s: %d sinks, %d leaves, fanouts %s" $name [llength $loads] $leaves $fanouts]
}

proc tree_setup {} {
  global tree_dbu tree_macro_boxes tree_cells_added tree_leaf_index
  set block [ord::get_db_block]
  set tree_dbu [$block getDbUnitsPerMicron]
  set tree_cells_added 0
  set tree_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "BLOCK"} {
      set box [$inst getBBox]
      lappend tree_macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($tree_dbu)}}]
    }
  }
}

# Builds a trunk at a point for each named feed, and a region tree below
# each root. Regions are {name x0 y0 x1 y1 fanouts root_cell feed
# ?level_cell? ?leaf_cell?}, and every load lies in exactly one of them. A
# region without sinks gets no root, and a feed without regions no trunk.
proc tree_regions {tree root_net loads regions trunk_x trunk_y {trunk_cell sky130_fd_sc_hd__clkinv_16} {repeaters {}}
    {trunk_cells {}}} {
  set groups {}
  set placed 0
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set group {}
    foreach load $loads {
      lassign $load iterm x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend group $load
      }
    }
    lappend groups $group
    incr placed [llength $group]
  }
  if {$placed != [llength $loads]} {
    fail "$tree regions hold $placed of [llength $loads] sinks"
  }

  set trunks [dict create]
  foreach region $regions group $groups {
    set feed [lindex $region 7]
    if {[llength $group] > 0 && ![dict exists $trunks $feed]} {
      set cell [expr {[dict exists $trunk_cells $feed] ? [dict get $trunk_cells $feed] : $trunk_cell}]
      dict set trunks $feed [tree_stage $cell $trunk_x $trunk_y $root_net ${tree}_trunk_$feed]
    }
  }

  foreach region $regions group $groups {
    lassign $region name x0 y0 x1 y1 fanouts cell feed level_cell leaf_cell
    if {[llength $group] == 0} {
      puts "layout: $tree region $name has no sinks"
      continue
    }
    if {$level_cell eq ""} {
      set level_cell sky130_fd_sc_hd__clkinv_16
    }
    lassign [tree_centroid $group] x y

    # Repeaters split a long feed into equal spans, each a light load, so
    # that the feed keeps its edges and its duty cycle.
    set feed_net [dict get $trunks $feed]
    set count [expr {[dict exists $repeaters $name] ? [dict get $repeaters $name] : 0}]
    for {set index 1} {$index <= $count} {incr index} {
      set share [expr {double($index) / ($count + 1)}]
      lassign [tree_point_clear [expr {$trunk_x + $share * ($x - $trunk_x)}] \
        [expr {$trunk_y + $share * ($y - $trunk_y)}]] rx ry
      set feed_net [tree_stage sky130_fd_sc_hd__clkbuf_16 $rx $ry $feed_net ${tree}_${name}_repeater_$index]
    }
    set root [tree_stage $cell $x $y $feed_net ${tree}_${name}_root]
    puts [format "layout: %s %s root at %.1f %.1f over %d sinks" $tree $name $x $y [llength $group]]
    tree_grow $root $group $fanouts ${tree}_${name} {} $level_cell $leaf_cell
  }
  return $trunks
}

# One gate's branch: the gate beside the mux drives, for each part of its
# sinks, an inverter beside it that carries the clock to the part (l0_N), a
# second inverter at the part's centroid (l1_N), one level of nodes and the
# leaves. The
# inverters alternate their rise and fall delays on the long wire, which a
# buffer there did not: it gave 0.31 ns of duty-cycle distortion.
proc gate_tree {inst name sinks gx gy feed_net} {
  global tree_dbu core_leaf_size core_leaf_fanout gate_part_nodes gate_node_fanout tree_cut_window
  $inst setLocation [expr {round($gx * $tree_dbu)}] [expr {round($gy * $tree_dbu)}]
  tree_move_pin [$inst findITerm CLK] $feed_net
  puts [format "layout: gate %s at %.1f %.1f over %d sinks" [$inst getName] $gx $gy [llength $sinks]]

  set leaves [expr {max(1, round(double([llength $sinks]) / $core_leaf_size))}]
  set nodes [expr {int(ceil(double($leaves) / $gate_node_fanout))}]
  set parts [expr {min($::gate_parts, int(ceil(double($nodes) / $gate_part_nodes)))}]

  # A lane belongs to band N, but the placer can put part of a lane's
  # registers into the corridor. With one part, lane 1's part inverter then
  # stood in the channel east of u_env1 and drove nodes on both sides of row
  # M1 over 1,850 um of wire at 0.555 ns (R54), so such a lane gets a part on
  # each side of the row.
  if {$parts == 1 && [string match gen_lane_* $name] && [tree_spans_macro_row $sinks]} {
    set parts 2
    puts "layout: gate tree $name has sinks on both sides of a macro row and gets two parts"
  }
  set gated [[$inst findITerm GCLK] getNet]
  set saved $core_leaf_fanout
  set core_leaf_fanout $gate_node_fanout
  set ::gate_node_wire_um 1500.0
  if {[lsearch -exact $::gate_split_feeds $name] >= 0} {
    tree_grow $gated $sinks [list $parts 1 1] gate_tree_${name} [list $gx $gy] \
      [list [lindex $::gate_split_sizes end] $::gate_level_cell $::gate_level_cell]
  } else {
    tree_grow $gated $sinks [list 1 $parts 1] gate_tree_${name} [list $gx $gy] $::gate_level_cell
  }
  set ::gate_node_wire_um 0.0

  # The part inverters move a share of the way toward the gate, so that
  # the feeds of the FFT's two parts stay short enough for a 0.45 ns edge.
  set feeds [expr {[lsearch -exact $::gate_split_feeds $name] >= 0 ? $parts : 1}]
  for {set part 0} {$part < $feeds} {incr part} {
    set feed [[ord::get_db_block] findNet gate_tree_${name}_l0_${part}_clock]
    if {$feed eq "NULL"} {
      fail "gate tree $name has no feed for part $part"
    }
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set part_inst [$iterm getInst]
      set box [$part_inst getBBox]
      set px [expr {[$box xMin] / double($tree_dbu)}]
      set py [expr {[$box yMin] / double($tree_dbu)}]
      set nx $px
      set ny $py
      if {$parts > 1} {
        set exit {}
        if {$feeds > 1} {
          set exit [tree_channel_exit $gx $gy $px $py]
        }
        if {[llength $exit] == 2} {
          lassign $exit nx ny
          puts [format "layout: gate tree %s part %s at the channel exit %.1f %.1f" $name \
            [$part_inst getName] $nx $ny]
        } else {
          lassign [tree_point_clear [expr {$px + $::gate_part_pull * ($gx - $px)}] \
            [expr {$py + $::gate_part_pull * ($gy - $py)}]] nx ny
        }
      }
      lassign [tree_point_above_band $nx $ny] bx by
      if {$by != $ny} {
        puts [format "layout: gate tree %s part %s moves out of the soft-bus band to %.1f %.1f" $name \
          [$part_inst getName] $bx $by]
      }
      $part_inst setLocation [expr {round($bx * $tree_dbu)}] [expr {round($by * $tree_dbu)}]
    }

    # A part inverter over more than gate_part_fanout nodes gets a twin
    # beside it on the same feed, which takes the nodes on one side of a
    # straight cut. The FFT's east part drove six nodes, two of them
    # siblings of a sparse node, at 0.458 ns (R59). With a twin for two of
    # them the part's net reached 0.367 ns and the twin's 0.233 ns (R68).
    set part_insts [lmap iterm [$feed getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
    foreach part_inst $part_insts {
      set part_net [[tree_output $part_inst] getNet]
      set nodes [lmap iterm [$part_net getITerms] {expr {[$iterm isInputSignal] ? [tree_load $iterm] : [continue]}}]
      if {[llength $nodes] <= $::gate_part_fanout} {
        continue
      }
      lassign [tree_partition $nodes 2 $tree_cut_window] kept moved
      set box [$part_inst getBBox]
      set twin [tree_stage [[$part_inst getMaster] getName] [expr {([$box xMax] * 1.5 - [$box xMin] / 2.0) / $tree_dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $tree_dbu}] $feed [regsub {_inv$} [$part_inst getName] {}]_twin]
      foreach node $moved {
        tree_move_pin [lindex $node 0] $twin
      }
      puts [format "layout: gate tree %s part %s drives %d nodes and gets a twin for %d of them" $name \
        [$part_inst getName] [llength $nodes] [llength $moved]]
    }

    # A feed longer than gate_repeat_um gets a buffer halfway, or its edge at
    # the far end passes the 0.45 ns that the clock nets are held to.
    set far 0.0
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $tree_dbu}]
      set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $tree_dbu}]
      set far [expr {max($far, abs($px - $gx) + abs($py - $gy))}]
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
      incr count
    }
    if {$far > $::gate_repeat_um} {
      lassign [tree_point_clear_toward [expr {($gx + $sx / $count) / 2.0}] [expr {($gy + $sy / $count) / 2.0}] \
        [expr {$sx / $count}] [expr {$sy / $count}]] rx ry
      set loads [lmap iterm [$feed getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      set repeater gate_tree_${name}_repeater
      if {$part > 0} {
        set repeater gate_tree_${name}_p${part}_repeater
      }
      set repeated [tree_stage sky130_fd_sc_hd__clkbuf_16 $rx $ry $feed $repeater]
      foreach iterm $loads {
        tree_move_pin $iterm $repeated
      }
      puts [format "layout: gate tree %s feed %d of %.0f um gets a repeater at %.1f %.1f" $name $part $far $rx $ry]
    }
  }
  set core_leaf_fanout $saved
}

# region bounds
# Each bound is found from the placement and printed: the row of macros
# between the north band and the corridor, the gap at the sparse east end of
# the north band, the FFT banks' column and the score table.
proc core_tree_bounds {loads} {
  global tree_dbu tree_macro_boxes
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $tree_dbu}]

  # halfway up the macro row above the corridor
  set row {}
  foreach box $tree_macro_boxes {
    if {[lindex $box 1] > $die_y} {
      lappend row $box
    }
  }
  if {[llength $row] == 0} {
    fail "no macro row in the north half of the die"
  }
  set row_bottom [tcl::mathfunc::min {*}[lmap box $row {lindex $box 1}]]
  set row_top [tcl::mathfunc::max {*}[lmap box $row {lindex $box 3}]]
  set row_y [expr {($row_bottom + $row_top) / 2.0}]

  # widest gap between the north sinks
  set xs {}
  foreach load $loads {
    if {[lindex $load 2] >= $row_y} {
      lappend xs [lindex $load 1]
    }
  }
  set xs [lsort -real $xs]
  if {[llength $xs] < 2} {
    fail "[llength $xs] core sinks north of the macro row"
  }
  set gap -1.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    if {$right - $left > $gap} {
      set gap [expr {$right - $left}]
      set north_x [expr {($left + $right) / 2.0}]
    }
  }

  # The corridor is cut at the east edges of the FFT banks and of the
  # averages' east bank, beyond which the logic below the score table lies.
  set middle_x [lindex [tree_macro_box u_fft1.u_macro] 2]
  set east_x [lindex [tree_macro_box u_avg1.u_macro] 2]

  puts [format "layout: core tree regions split at y %.1f (macro row %.1f to %.1f), north at x %.1f (gap of %.1f)" \
    $row_y $row_bottom $row_top $north_x $gap]
  puts [format "layout: core tree corridor split at x %.1f (FFT banks) and %.1f (averages)" $middle_x $east_x]
  return [list $row_y $north_x $middle_x $east_x]
}

# The point where a feed from a gate at gx gy to a part at px py leaves the
# macro row between them: the channel between two macros of that row (or a
# macro and the core's edge) through which the Manhattan path is shortest,
# at the side of the part, just clear of the halo. Empty if no macro lies
# between the two points.
proc tree_channel_exit {gx gy px py} {
  global tree_macro_boxes tree_macro_halo
  set low [expr {min($gy, $py)}]
  set high [expr {max($gy, $py)}]
  set row {}
  foreach box $tree_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 > $low && $y1 < $high} {
      lappend row $box
    }
  }
  if {[llength $row] == 0} {
    return {}
  }
  set row [lsort -real -index 0 $row]
  set core [[ord::get_db_block] getCoreArea]
  set edges [list [expr {[$core xMin] / double($::tree_dbu)}]]
  foreach box $row {
    lassign $box x0 y0 x1 y1
    lappend edges $x0 $x1
  }
  lappend edges [expr {[$core xMax] / double($::tree_dbu)}]
  set best {}
  set best_cost 1e18
  foreach {left right} $edges {
    if {$right - $left < 2.0 * $tree_macro_halo} {
      continue
    }
    set cx [expr {($left + $right) / 2.0}]
    set cost [expr {abs($gx - $cx) + abs($cx - $px)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $cx
    }
  }
  if {$best eq ""} {
    return {}
  }
  if {$py < $gy} {
    set y [expr {[tcl::mathfunc::min {*}[lmap box $row {lindex $box 1}]] - $tree_macro_halo - 2.0}]
  } else {
    set y [expr {[tcl::mathfunc::max {*}[lmap box $row {lindex $box 3}]] + $tree_macro_halo + 2.0}]
  }
  return [tree_point_clear $best $y]
}

proc tree_macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    fail "no macro $name"
  }
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::tree_dbu)}}]
}

proc build_core_tree {} {
  global tree_dbu tree_cells_added
  set block [ord::get_db_block]
  tree_setup
  set ::tree_leaf_index 0

  set mux [$block findInst u_clock_mux.u_test_nand_o.gen_cell.u_cell]
  if {$mux == "NULL"} {
    fail "no core clock mux"
  }
  set root_net [[$mux findITerm Y] getNet]

  # sinks of the core net and its gates
  set loads {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)} $master]} {
      fail "core clock net already buffered at [$inst getName]"
    }
    if {[regexp {__s?dlclkp_} $master]} {
      lappend gates $inst
    } else {
      lappend loads [tree_load $iterm]
    }
  }
  if {[llength $gates] == 0 || [llength $loads] == 0} {
    fail "core clock net has [llength $loads] sinks and [llength $gates] gates"
  }

  set mux_box [$mux getBBox]
  lassign [tree_point_clear [expr {[$mux_box xMin] / double($tree_dbu)}] \
    [expr {[$mux_box yMin] / double($tree_dbu) - 10.0}]] trunk_x trunk_y

  # Trunks beside the mux, one for each south region and one for the north
  # band, so that each long feed has a driver of its own. The corridor with
  # the logic south of it has three regions.
  lassign [core_tree_bounds $loads] row_y north_x middle_x east_x
  set regions [list \
    [list north_west 0 $row_y $north_x 1e9 {2 2} sky130_fd_sc_hd__clkinv_16 north] \
    [list north_east $north_x $row_y 1e9 1e9 {2 2} sky130_fd_sc_hd__clkinv_16 north] \
    [list south_west 0 0 $middle_x $row_y {2 2} sky130_fd_sc_hd__clkinv_16 south_west] \
    [list south_middle $middle_x 0 $east_x $row_y {2 2} sky130_fd_sc_hd__clkinv_16 south_middle] \
    [list south_east $east_x 0 1e9 $row_y {2 2} sky130_fd_sc_hd__clkinv_16 south_east]]

  # the gates, named by their unit and their own suffix, as
  # u_cic.u_clock_gate_comb gives cic_comb
  set entries {}
  set names {}
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [tree_load $iterm]
      }
    }
    if {[llength $sinks] == 0} {
      fail "gate [$gate getName] clocks nothing"
    }
    set path [split [regsub {\.gen_cell\.u_cell$} [$gate getName] ""] .]
    set name [lindex $path 0][regsub {^u_clock_gate} [lindex $path end] ""]
    set name [regsub {^u_} [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _] ""]
    if {$name in $names} {
      fail "two gates give the tree name $name"
    }
    lappend names $name
    lappend entries [list $gate $name $sinks]
  }

  tree_regions core_tree $root_net $loads $regions $trunk_x $trunk_y sky130_fd_sc_hd__clkbuf_16 \
    $::core_tree_repeaters $::core_trunk_cells

  # the gates beside the mux, in rows of eight below the trunks
  set index 0
  foreach entry $entries {
    lassign [tree_point_clear [expr {$trunk_x + 12.0 * ($index % 8 - 3.5)}] \
      [expr {$trunk_y - 15.0 - 12.0 * ($index / 8)}]] gx gy
    gate_tree {*}$entry $gx $gy $root_net
    incr index
  }
  puts "layout: core tree $tree_cells_added cells, [llength $gates] gates on the mux output"
}

# soft-bus clock tree
# The two register stages sit at the west and east edges, 1.4 mm from the
# clock pin, so each side gets its own trunk inverter at the pin.
proc build_fec_tree {} {
  global tree_dbu tree_cells_added
  set block [ord::get_db_block]
  tree_setup
  place_fec_reset_sync
  set port [$block findBTerm clk_fec]
  set root_net [$port getNet]
  set loads {}
  foreach iterm [$root_net getITerms] {
    lappend loads [tree_load $iterm]
  }
  lassign [$port getFirstPinLocation] found x y
  lassign [tree_point_clear [expr {$x / double($tree_dbu)}] [expr {$y / double($tree_dbu) - 12.0}]] trunk_x trunk_y

  # the stages split at the die's middle
  set die [$block getDieArea]
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $tree_dbu}]
  puts [format "layout: soft-bus tree split at x %.1f" $middle_x]
  set buffer sky130_fd_sc_hd__clkbuf_16
  set regions [list \
    [list west 0 0 $middle_x 1e9 {} $buffer west $buffer $buffer] \
    [list east $middle_x 0 1e9 1e9 {} $buffer east $buffer $buffer]]
  tree_regions fec_tree $root_net $loads $regions $trunk_x $trunk_y $buffer $::fec_tree_repeaters
  puts "layout: soft-bus tree $tree_cells_added inverters"
}

# The reset synchronizer of the soft bus moves beside the stage 1 registers,
# whose tree then clocks it, as a lone pair of sinks far from both stages
# would set the tree's skew.
proc place_fec_reset_sync {} {
  global tree_dbu
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match u_soft_bus.stage1_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {[$box xMin] / double($tree_dbu)}]
      lappend ys [expr {[$box yMax] / double($tree_dbu)}]
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathfunc::max {*}$ys] + 8.0}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match u_fec_reset_sync.stage*_reg* [$inst getName]] && [is_flop [$inst getMaster]]} {
      $inst setLocation [expr {round($x * $tree_dbu)}] [expr {round($y * $tree_dbu)}]
      incr moved
    }
  }
  if {$moved != 2} {
    fail "found $moved soft-bus reset synchronizer stages, expected 2"
  }
}

# branch balance
# Each knob, a region root or the first inverter of a gate tree, is timed on
# a trial global route, because the long feeds detour round the macros. An
# early knob first gets clock buffers in front of it, each of the size that
# brings the median arrival of its sinks nearest the target, while one does,
# and then the size among tree_knob_sizes that brings it nearest. The sizes stop at clkinv_4, because a weaker
# edge costs the duty cycle.
# Early knobs are brought up to this quantile of the knobs' medians, not to
# the latest, because the trial route misjudges the long gate feeds by up to
# 0.4 ns against extraction, and padding toward the latest one added that
# error to the insertion. A gate with a first inverter for each part counts
# once, with its latest one: counted twice, the FFT's second feed moved the
# quantile into the late branches and the target from 3.36 to 3.49 ns, which
# took the insertion to 3.518 ns (R35).
set tree_balance_quantile 0.75

set tree_knob_sizes {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}

set tree_pad_cell sky130_fd_sc_hd__clkbuf_2
set tree_pad_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2}

proc tree_output {inst} {
  foreach pin {Y X GCLK} {
    if {[$inst findITerm $pin] != "NULL"} {
      return [$inst findITerm $pin]
    }
  }
  fail "[$inst getName] has no tree output"
}

proc tree_sink_pins {inst} {
  set pins {}
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set child [$iterm getInst]
    if {[regexp {__((clk)?(inv|buf)|s?dlclkp)_} [[$child getMaster] getName]]} {
      lappend pins {*}[tree_sink_pins $child]
    } else {
      lappend pins [get_pins [$child getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc tree_median {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Puts a small clock buffer in front of a knob, beside it, so that the knob
# still drives its own loads.
proc tree_pad {inst index {cell ""}} {
  global tree_dbu tree_pad_cell
  if {$cell eq ""} {
    set cell $tree_pad_cell
  }
  set input [$inst findITerm A]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $tree_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $tree_dbu}]
  set master [[ord::get_db] findMaster $cell]
  set block [ord::get_db_block]
  set name [regsub {_(inv|buf)$} [$inst getName] ""]_pad$index
  set pad [odb::dbInst_create $block $master ${name}_buf]
  $pad setLocation [expr {round($x * $tree_dbu)}] [expr {round($y * $tree_dbu)}]
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$pad findITerm A] connect [$input getNet]
  [$pad findITerm X] connect $net
  tree_move_pin $input $net
  incr ::tree_cells_added
  return $pad
}

proc tree_unpad {inst pad} {
  set feed [[$pad findITerm A] getNet]
  set net [[$pad findITerm X] getNet]
  tree_move_pin [$inst findITerm A] $feed
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  incr ::tree_cells_added -1
}

# Balances the knobs whose names match a pattern toward a target, or toward
# the latest knob's median when no target is given.
proc balance_branches {pattern {target ""}} {
  global tree_knob_sizes tree_pad_sizes
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set knobs {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend knobs $inst
    }
  }
  if {$target eq ""} {
    set branches {}
    foreach inst $knobs {
      set median [tree_median [tree_sink_pins $inst]]
      puts [format "layout: tree %s before balance, median %.3f ns" [$inst getName] $median]
      set branch [regsub {_l0_[0-9]+_inv$} [$inst getName] ""]
      if {![dict exists $branches $branch] || [dict get $branches $branch] < $median} {
        dict set branches $branch $median
      }
    }
    set medians [lsort -real [dict values $branches]]
    set target [lindex $medians [expr {int($::tree_balance_quantile * ([llength $medians] - 1))}]]
  }
  foreach inst $knobs {
    set pins [tree_sink_pins $inst]
    set pads 0
    while {[set early [tree_median $pins]] < $target && $pads < 8} {
      set pad [tree_pad $inst [incr pads]]
      set best_pad ""
      set best_error [expr {$target - $early}]
      foreach size $tree_pad_sizes {
        $pad swapMaster [[ord::get_db] findMaster $size]
        set error [expr {abs([tree_median $pins] - $target)}]
        if {$error < $best_error} {
          set best_error $error
          set best_pad $size
        }
      }
      if {$best_pad eq ""} {
        tree_unpad $inst $pad
        incr pads -1
        break
      }
      $pad swapMaster [[ord::get_db] findMaster $best_pad]
    }
    set best [[$inst getMaster] getName]
    set best_error 1e9
    set sizes $tree_knob_sizes
    if {[regexp {^gate_tree_(.+)_l0_[0-9]+_inv$} [$inst getName] -> gate_name]
        && [lsearch -exact $::gate_split_feeds $gate_name] >= 0} {
      set sizes $::gate_split_sizes
    }
    if {[string match *clkbuf* $best]} {
      set sizes [string map {clkinv clkbuf} $tree_knob_sizes]
    }
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      set error [expr {abs([tree_median $pins] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $size
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "layout: tree %s %s with %d pads, median %.3f ns against %.3f ns" [$inst getName] \
      [regsub {sky130_fd_sc_hd__} $best ""] $pads [tree_median $pins] $target]
  }
}
