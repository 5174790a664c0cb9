# views and layout
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views $::env(VIEW_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/*.lef]] {
  read_lef $lef
}
read_liberty $cell_libs/sky130_fd_sc_hd__$::env(CORNER).lib
foreach lib [lsort [glob $views/*_TT_1p8V_25C.lib]] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

# The timer takes extracted parasitics only from a SPEF, so they go through one.
if {$::env(RC_RULES) ne ""} {
  define_process_corner -ext_model_index 0 extracted
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
} elseif {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# The port budgets count from the registers' mean clock arrival only once
# the tree is taken as built, which the envelope gate's enable from
# smp_valid needs. The SPEF is read again after the constraints set the
# port loads. The derates file picks the SRAM scaling from the corner's role.
set ::env(SIGNOFF_ROLE) $::env(ROLE)
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$::env(RC_RULES) ne "" || $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# every clock gate of the layout: the two mux legs, then the datapath gates
set gates {}
foreach inst [get_cells -hierarchical *] {
  if {[regexp {__s?dlclkp_[0-9]+$} [get_property $inst ref_name]]} {
    lappend gates [get_full_name $inst]
  }
}
foreach leg {u_gate_w u_gate_n} {
  if {[lsearch -exact $gates u_clock_mux.$leg.gen_cell.u_cell] < 0} {
    puts "gating: error: no clock mux leg u_clock_mux.$leg"
    exit 1
  }
}
foreach gate [lsort $gates] {
  set pin [get_pins $gate/GATE]
  if {[llength $pin] != 1} {
    puts "gating: error: no GATE pin on $gate"
    exit 1
  }
  puts "gating: gate $gate"
  report_checks -to $pin -path_delay max -format full_clock_expanded -digits 3
  report_checks -to $pin -path_delay min -format full_clock_expanded -digits 3
}
puts "gating: done $::env(MODE) $::env(CORNER)"
