source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] tree_report.tcl]

load_stage 8_route
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fill
# Decap cells take the larger gaps, and plain fill cells what is left.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

set faults [check_wiring]
if {$faults > 0} {
  fail "$faults wiring faults"
}
set drc_report [file join $report_dir 9_final.drc.rpt]
detailed_route -check_only -output_drc $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "layout: router violations $violations"
if {$violations > 0} {
  fail "$violations router violations after fill"
}
set antennas [check_antennas -report_file [file join $report_dir 9_final.antenna.rpt]]
puts "layout: antenna violations $antennas"

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_timing_reports 9_final
write_tree_report 9_final
report_design_area

foreach net {VPWR VGND} {
  check_power_grid -net $net
}

save_stage 9_final
