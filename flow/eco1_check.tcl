source [file join [file dirname [info script]] common.tcl]

# the ECO's layout with the start's wiring given back, read from its DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS_LIST) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
check_placement

# pins in the start database's order
set channel [open $::env(ECO_PINS)]
set order [split [string trim [read $channel]] "\n"]
close $channel
set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
if {$names ne $order} {
  fail "the pins are not in the start database's order"
}

set faults [check_wiring]
if {$faults > 0} {
  fail "$faults wiring faults"
}
set drc_report [file join $report_dir eco1.drc_final.rpt]
detailed_route -check_only -output_drc $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "layout: router violations $violations in the spliced layout"
if {$violations > 0} {
  fail "$violations router violations in the spliced layout"
}
set antennas [check_antennas -report_file [file join $report_dir eco1.antenna_final.rpt]]
puts "layout: antenna violations $antennas in the spliced layout"
if {$antennas > 0} {
  fail "$antennas antenna violations in the spliced layout"
}

write_db [file join $layout_dir eco1.odb]
write_db [file join $layout_dir final.odb]
write_verilog [file join $layout_dir final.v]
