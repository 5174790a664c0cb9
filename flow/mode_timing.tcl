source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]

# timing of the placed block in one sign-off mode, with ideal clocks
load_stage 5_detail_place
read_sdc $::env(MODE_SDC)
set_estimate_rc
estimate_parasitics -placement
write_timing_reports 5_detail_place.$::env(MODE)
