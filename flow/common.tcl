set_thread_count $::env(THREADS)

set layout_dir $::env(LAYOUT_DIR)
set report_dir $::env(REPORT_DIR)

# slow corner
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS_LIST) {
  read_liberty $lib
}

proc read_libraries_and_netlist {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS_LIST) {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(TOP)
}

proc load_stage {name} {
  read_db [file join $::layout_dir $name.odb]
}

proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
  write_def [file join $::layout_dir $name.def]
}

proc set_estimate_rc {} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  # long nets here run on met2 and met3, not on met1
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

# signals on met1 to met4, met5 carries only the grid
proc set_signal_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
}

# Lower layers keep a larger share of their tracks back for pin access, so
# that detailed routing has room around the cells and at the SRAM pins.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.2
  set_global_routing_layer_adjustment met4 0.15
}

# npc spacing
# The npc shape of and2_0 and conb_1 reaches their side edges and can meet a
# neighbour's closer than rule npc.2 allows. and2_0 has a twin of the same
# size (and2_1), so it is kept out of every repair step; conb_1 is the only
# tie cell, so it is padded one site on both sides instead.
source [file join [file dirname [info script]] npc_cells.tcl]

#
# The clock mux and gate cells are sized in the RTL for a balanced duty
# cycle, and the soft-bus registers belong to the decoder's timing, so no step
# may resize, clone or swap either.
# Hold buffers of the smallest drive reached 0.9 ns of slew at the slow
# corner on the soft-bus inputs, where the routes into the west stage detour
# round the fill of the block's edge.
set weak_hold_buffers {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1}

proc set_cell_rules {} {
  set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__and2_0}
  set_placement_padding -masters $::npc_side_cells -left 1 -right 1
  set_dont_touch [get_cells -hierarchical *gen_cell.u_cell]
  set registers [get_cells u_soft_bus.stage*_reg*]
  if {[llength $registers] != 258} {
    fail "found [llength $registers] soft-bus registers, expected 258"
  }
  set_dont_touch $registers
}

# The scripted clock trees are balanced in their own stage, so no later
# repair may buffer their nets or the mux output that feeds them.
proc keep_clock_trees {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_mux.u_test_nand_o.gen_cell.u_cell]
  set nets [list [[$mux findITerm Y] getNet]]
  foreach net [$block getNets] {
    if {[regexp {^(core|gate|fec)_tree_.*_clock$} [$net getName]]} {
      lappend nets $net
    }
  }

  # the outputs of the clock gates, which keep their RTL names
  foreach inst [$block getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] != "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "layout: [llength $nets] clock tree nets kept from repair"
}

proc fail {message} {
  puts "layout: error: $message"
  exit 1
}

source [file join [file dirname [info script]] scan_rules.tcl]
