source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] eco_report.tcl]

# timing of a routed stage in one sign-off mode, at the corner whose library
# and extraction rules the session was given
# The port budgets take their reference register from the clock arrivals at
# the time the constraints are read, so the wires are extracted first.
set stage $::env(STAGE)
load_stage $stage
extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set name $::env(ECO_REPORT).$::env(MODE).$::env(SIGNOFF_ROLE)
write_timing_reports $name
write_violation_counts $name "$::env(MODE) $::env(SIGNOFF_ROLE)"

# setup floor of the stage
if {[info exists ::env(ECO_SETUP_FLOOR)]} {
  set setup_worst [expr {1e9 * [sta::worst_slack_cmd max]}]
  if {$setup_worst < $::env(ECO_SETUP_FLOOR)} {
    fail [format "setup WNS %.3f ns in %s at the %s corner, under %s ns" \
      $setup_worst $::env(MODE) $::env(SIGNOFF_ROLE) $::env(ECO_SETUP_FLOOR)]
  }
}
