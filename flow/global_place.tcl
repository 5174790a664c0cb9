source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

load_stage 2_scan_swap
read_sdc $::env(FLOW_SDC)
set_estimate_rc
set_signal_layers

# Timing-driven placement resizes cells, and 13 soft-bus registers came out
# of it at twice their size, so the common rules hold from here on.
set_cell_rules

# The cells fill a sixth of the room outside the macros, so a moderate target
# density keeps each unit together without crowding the corridor.
global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
write_timing_reports 3_global_place
report_design_area

save_stage 3_global_place
