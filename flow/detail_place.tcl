source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] density_map.tcl]

load_stage 4_scan_stitch
read_sdc $::env(FLOW_SDC)
set_estimate_rc
set_signal_layers
set block [ord::get_db_block]

set_cell_rules

# slew, load and fanout, the scan nets now included
estimate_parasitics -placement
repair_design

detailed_placement
check_placement
global_connect

estimate_parasitics -placement
write_timing_reports 5_detail_place
write_density_map 5_detail_place
report_design_area

# what the CI flow must fail on
check_setup -unconstrained_endpoints > [file join $report_dir 5_detail_place.unconstrained.rpt]
set channel [open [file join $report_dir 5_detail_place.unconstrained.rpt]]
set unconstrained [string trim [read $channel]]
close $channel
if {$unconstrained != ""} {
  fail "unconstrained endpoints: $unconstrained"
}

foreach net {VPWR VGND} {
  check_power_grid -net $net
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      puts "layout: [$inst getName] [[$iterm getMTerm] getName] is on no supply"
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  fail "$unpowered supply pins are unconnected"
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] != "FIRM"} {
    fail "[$inst getName] is not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

save_stage 5_detail_place
write_verilog [file join $layout_dir 5_detail_place.v]
