source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] tree_report.tcl]
source [file join [file dirname [info script]] core_tree.tcl]

load_stage 5_detail_place
read_sdc $::env(FLOW_SDC)
set_estimate_rc
set_signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_cell_rules

# buffers behind a net, through buffers only
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [buffer_kind [[$inst getMaster] getName]] != "buffer"} {
      continue
    }
    lappend found $inst
    set output [$inst findITerm X]
    if {[$output getNet] != "NULL"} {
      lappend found {*}[buffers_below [$output getNet]]
    }
  }
  return $found
}

# Splits {iterm x y} entries in halves across the longer side until each
# group holds at most size entries.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

proc load_entry {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y]
}

# Drops the repair buffers of a high-fanout net and buffers it again as a
# balanced tree: leaf clusters of near loads, then levels of at most branch
# buffers each, up to the driver.
proc rebuild_buffer_tree {net name {leaf 24} {branch 12}} {
  global dbu
  set old [buffers_below $net]
  if {[llength $old] > 0} {
    remove_buffers {*}[lmap inst $old {sta::db_to_sta_inst $inst}]
  }
  set net [[ord::get_db_block] findNet [$net getName]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [load_entry $iterm]
    }
  }
  set sinks [llength $loads]
  set size $leaf
  set cell sky130_fd_sc_hd__buf_4
  set level 0
  set added 0
  while {[llength $loads] > $branch} {
    set next {}
    set index 0
    foreach group [split_loads $loads $size] {
      set pins [lmap load $group {sta::db_to_sta_pin [lindex $load 0]}]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${name}_tree_${level}_$index -net_name ${name}_tree_${level}_$index]
      set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
      lappend next [load_entry [$inst findITerm A]]
      incr index
      incr added
    }
    set loads $next
    set size $branch
    set cell sky130_fd_sc_hd__buf_8
    incr level
  }
  puts [format "layout: %s tree: %d repair buffers removed, %d buffers in %d levels over %d loads" \
    $name [llength $old] $added $level $sinks]
}

# the bypass mux output behind a reset synchronizer
# The placement repair may have split the net into a tree of buffers, so every
# buffer output is searched until the mux turns up.
proc synchronizer_output {sync} {
  set flops [lsearch -all -inline -regexp [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] "^${sync}\\.stage2_reg"]
  if {[llength $flops] != 1} {
    fail "expected one second stage in $sync, found [llength $flops]"
  }
  set nets [list [[[[ord::get_db_block] findInst [lindex $flops 0]] findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[buffer_kind [[$inst getMaster] getName]] == "buffer"} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[regexp {__mux2i?_} [[$inst getMaster] getName]]} {
          return [[$inst findITerm [expr {[$inst findITerm X] != "NULL" ? "X" : "Y"}]] getNet]
        }
      }
    }
    set nets $next
  }
  fail "no bypass mux behind $sync"
}

# reset and scan enable trees
# The placement repair strings these nets through long chains of buffers, so
# they are built again here as trees. Each reset tree starts at the bypass mux
# behind its synchronizer.
rebuild_buffer_tree [[$block findBTerm scan_en] getNet] scan_en
foreach sync {u_core_reset_sync u_ring_reset_sync u_fec_reset_sync} {
  rebuild_buffer_tree [synchronizer_output $sync] [string map {u_ "" _sync ""} $sync]
}

# port buffers
# Every port that switches must meet a buffer, and placement leaves a few
# straight on logic. Timing repair removes a buffer that it finds useless, so
# these are kept by dont_touch. Clock ports get theirs from the tree.
set clock_ports {clk_w clk_n clk_fec clk_ring scan_clk}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net == "NULL" || $name in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[buffer_kind [[[$iterm getInst] getMaster] getName]] == ""} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set base [regsub -all {[^A-Za-z0-9_]} $name _]_port
  if {[$bterm getIoType] == "INPUT"} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [sta::db_to_sta_net $net] \
      -buffer_name $base -net_name $base]
  } else {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_ports $name] \
      -buffer_name $base -net_name $base]
  }
  set_dont_touch $buffer
  incr port_buffers
}
puts "layout: $port_buffers ports get a buffer"

detailed_placement
estimate_parasitics -placement
repair_design

# clock trees
# The core and soft-bus trees are built by script (core_tree.tcl). The ring
# tree is left to the tree builder. Its skew limit includes the builder's
# own reserve for routing, and the sink slew is held to 0.22 ns at the slow
# corner, which is about 0.15 ns at the typical one. The tree's own routing
# rules are left off, because timing repair after the tree stops on them.
build_core_tree
build_fec_tree
set ring_net [[[$block findInst u_clock_mux.u_ring_nand_o.gen_cell.u_cell] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [list [$ring_net getName]] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -max_skew 0.5 -sink_clustering_size 24 \
  -distance_between_buffers 600 -max_sink_slew 0.22 -apply_ndr none
set_propagated_clock [all_clocks]

# small clocks
# A clock of ten registers or fewer can be left without a tree, so such a net
# from a clock port gets one buffer. On clk_w and clk_n it lies on the path to
# every core sink, and the clkbuf_16 there rises and falls within 1 ps of each
# other (R18 trace), so it adds nothing to the duty-cycle distortion.
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set loads [expr {[llength [$net getITerms]] - ([driver_of $net] != "" ? 1 : 0)}]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[buffer_kind [[[$iterm getInst] getMaster] getName]] != ""} {
      set buffered 1
    }
  }
  if {!$buffered && $loads > 1} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [sta::db_to_sta_net $net] \
      -buffer_name ${port}_leg -net_name ${port}_leg
    puts "layout: $port gets a buffer for its $loads loads"
  }
}
detailed_placement

# core tree branches on a trial global route
set_route_adjustments
global_route
estimate_parasitics -global_routing
balance_branches {^(core_tree_.*_root|gate_tree_.*_l0_[0-9]+)_inv$}
balance_branches {^fec_tree_.*_root_buf$} $fec_tree_target
detailed_placement
check_placement

estimate_parasitics -placement
write_tree_report 6_cts
report_design_area

save_stage 6_cts
