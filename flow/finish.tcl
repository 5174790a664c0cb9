source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] tree_report.tcl]

source [file join [file dirname [info script]] power_eco.tcl]
source [file join [file dirname [info script]] tree_twins.tcl]

load_stage 8_route
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# soft-bus repeaters one size down where slew and slack allow
# The slews are read on wires extracted with the kit's maximum RC rules. On
# R42's routed block the sign-off slews of the soft-bus pins came at most 9%
# above these, so a change is kept only within 0.4 ns, and the runs on their
# new routes must stay within 0.42 ns, under the 0.5 ns limit at sign-off.
# The slack floor keeps 1 ns of setup slack at each changed repeater.
set_estimate_rc
set_signal_layers
set_cell_rules
keep_clock_trees
set max_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
size_down_and_route $max_rc_rules 0.4 0.42 1.0 [file join $report_dir 9_final.eco_drc.rpt] \
  [file join $report_dir 9_final.eco_antenna.rpt]

# split feeds and part twins (flow/tree_twins.tcl)
# This extraction read the FFT's west feed 5% above the clock-net check
# (0.509 against 0.485 ns, R80) and its east part net 3% below it (0.439
# against 0.451 ns, R86), so a part net is mended from 0.42 ns, and every
# changed net must stay within 0.44 ns.
split_feeds_and_twins $max_rc_rules 0.45 0.42 0.44 [file join $report_dir 9_final.twin_drc.rpt] \
  [file join $report_dir 9_final.twin_antenna.rpt]

# Fill may abut the padded cells, as in the ECO stage, so the padding of
# the cell rules is taken off again.
set_placement_padding -masters $::npc_side_cells -left 0 -right 0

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
