source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] tree_report.tcl]

# timing of a stage behind the tree in one sign-off mode, at the corner whose
# library the session was given
set stage $::env(STAGE)
load_stage $stage
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
} else {
  set_estimate_rc
  estimate_parasitics -placement
}
write_timing_reports $stage.$::env(MODE)$::env(CORNER_SUFFIX)
write_tree_report $stage.$::env(MODE)$::env(CORNER_SUFFIX)
