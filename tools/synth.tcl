# rtl files come as arguments, settings from the make environment
set top $::env(TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir [file dirname $netlist]
set_thread_count 8

# libraries, slow corner first for its units and the SRAM views last
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS_LIST) {
  read_liberty $lib
}

# Scan swaps every flip-flop for its sdf twin after the floorplan, so no scan
# or enable flop may stand in for a mux here. Latches, delay cells and the
# low-power and probe cells are barred as well, and and2_0, whose npc shape
# breaks rule npc.2 beside other cells (and2_1 has the same size).
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dly*
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__and2_0
}

# wires from the technology, cell and macro views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS_LIST) {
  read_lef $lef
}

# design, with registers under their RTL names and true polarity
read_rtl -top $top -include rtl/include -parameter LANES=$::env(LANES) {*}$argv
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints of all modes at once
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The estimate leaves out the SDC's 5% late derate unless told, and sign-off
# applies it to every path.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages [file join $report_dir stages]
write_netlist $netlist

# reports
report_cell_usage -flat > [file join $report_dir cells.txt]
report_checks -group_count 20 -group_path_count 3 > [file join $report_dir paths.txt]
report_estimate -path_count 10 > [file join $report_dir estimate.txt]
report_results > [file join $report_dir results.txt]
