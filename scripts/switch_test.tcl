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

# The main mode is read, and its hold on the N leg is taken off, because the
# simulation runs both legs and needs the delays and slews of each.
set ::env(SIGNOFF_ROLE) $::env(ROLE)
read_sdc $::env(MODE_SDC)
unset_case_analysis [get_pins u_clock_mux.u_join_inv_n.gen_cell.u_cell/A]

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
set_propagated_clock [all_clocks]

write_sdf -divider . -digits 4 $::env(SDF)
puts "switch: sdf $::env(SDF)"
