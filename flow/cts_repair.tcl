source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] tree_report.tcl]

# Port budgets count from the mean clock arrival, which exists only behind
# the tree. The constraints are read in a session of their own, because
# reading them again over the ideal ones keeps the old hold delays of the
# ports beside the new.
load_stage 6_cts
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_estimate_rc
set_signal_layers
set_cell_rules
keep_clock_trees

# core reset removal in shift
# The flow constraints take hold off the reset ports, but in shift core_rst_n
# has an input budget and reaches its synchronizer directly. A delay cell ahead
# of the synchronizer's reset pins keeps its removal check met.
foreach pin [get_pins -of_objects [get_cells u_core_reset_sync.stage*_reg*] -filter "name == RESET_B"] {
  set delay [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $pin \
    -buffer_name core_rst_removal -net_name core_rst_removal]
  set_dont_touch $delay
}

# The flow constraints time all three modes at once, so one hold repair
# covers the tree that they share. Hold is repaired at the slow corner alone,
# and its margin covers the fast corner, where the port paths into the soft
# bus came 0.013 ns short with a margin of 0.1 ns.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.05
set_dont_use $::weak_hold_buffers
repair_timing -hold -hold_margin 0.2
detailed_placement
check_placement

estimate_parasitics -placement
write_timing_reports 7_cts_repair
write_tree_report 7_cts_repair
report_design_area

save_stage 7_cts_repair
