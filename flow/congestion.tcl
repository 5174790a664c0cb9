source [file join [file dirname [info script]] common.tcl]

# a trial global route of the placed block, for its congestion only
load_stage 5_detail_place
set_signal_layers
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $report_dir 5_detail_place.congestion.rpt]
