source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source $::env(ROUTE_HOOKS)

load_stage 7_cts_repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_estimate_rc
set_signal_layers
set_cell_rules
keep_clock_trees
set block [ord::get_db_block]

# soft bus first
# The nets from each stage 1 register through its repeaters to stage 2 keep
# to met3 and are routed ahead of the rest, so that they hold the band's
# straight tracks.
set bus_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^u_soft_bus\.stage1_} [$inst getName]] || ![is_flop [$inst getMaster]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  while {$net != "NULL"} {
    lappend bus_nets $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [buffer_kind [[$load getMaster] getName]] != ""} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
}
if {[llength $bus_nets] < 129} {
  fail "found [llength $bus_nets] soft-bus nets, expected at least 129"
}
keep_nets_on_layers $bus_nets met3 3200
set bus_names [lmap net $bus_nets {$net getName}]
puts "layout: [llength $bus_nets] soft-bus nets kept to met3"

# clock trunk
# The trunk, repeater, root and first-level nets of the core tree and the
# feeds of the gate trees run up to 2.2 mm, so they get twice the width and
# spacing on met3 and met4, for less resistance and less coupling. So does a
# gate tree's net that feeds nodes split for their spread (_far_): the score
# table's detoured round the macro row to 1,861 um of default-width wire and
# gave a node a 0.54 ns edge at ss (R36). The wide rule on every part net of
# the gate trees (R37) crowded the gap in the macro row and pushed the
# registers' and the sequencer's feeds to 0.56 ns.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunk_nets 0
set wide_nets {}
foreach net [$block getNets] {
  set wide [regexp {^(core|gate)_tree_(.*_)?(trunk_[a-z0-9_]+|repeater(_[0-9]+)?|root|l0_[0-9]+)_clock$} [$net getName]]
  if {!$wide && [regexp {^gate_tree_.+_clock$} [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[regexp {^gate_tree_.+_l[0-9]+_far_[0-9]+_inv$} [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set wide 1
      }
    }
  }
  if {$wide} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend wide_nets $net
    incr trunk_nets
  }
}

# The wide nets keep to met3 and met4. The peak search's feed ran 579 um on
# met1 along the soft-bus band's north edge and reached 0.514 ns at ss, where
# the driver gave 0.365 ns (R67).
keep_nets_on_layers $wide_nets met3-met4
puts "layout: $trunk_nets clock trunk nets get the wide rule"

# global route
set_route_adjustments
global_route -verbose -congestion_report_file [file join $report_dir 8_route.congestion.rpt]

estimate_parasitics -global_routing
write_timing_reports 8_route.global

# repair on global routes
# Detailed routing detours some nets, and a 0.55 ns slew against the 0.5 ns
# limit was left on one in R20, so the repair keeps a fifth of the slew limit
# and a tenth of the load limit in hand.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.2

# Timing repair can leave a long wire behind a new buffer, and behind a
# soft-bus register, which may not grow, that gave 0.69 ns of slew in R22,
# so the limits are repaired once more.
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement
global_route -end_incremental

# antennas
# The margin leaves room for the wire that detailed routing adds to a net.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas -report_file [file join $report_dir 8_route.antenna_global.rpt]

# detailed route
set drc_report [file join $report_dir 8_route.drc.rpt]
route_nets_first $bus_names -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "layout: router violations $violations"
if {$violations > 0} {
  fail "$violations router violations"
}
set antennas [check_antennas -report_file [file join $report_dir 8_route.antenna.rpt]]
puts "layout: antenna violations $antennas"

save_stage 8_route
