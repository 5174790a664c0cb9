set_thread_count $::env(THREADS)

set layout_dir $::env(LAYOUT_DIR)
set report_dir $::env(REPORT_DIR)

# slow corner
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS_LIST) {
  read_liberty $lib
}

proc read_libraries_and_netlist {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS_LIST) {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(TOP)
}

proc load_stage {name} {
  read_db [file join $::layout_dir $name.odb]
}

proc save_stage {name} {
  write_db [file join $::layout_dir $name.odb]
  write_def [file join $::layout_dir $name.def]
}

proc set_estimate_rc {} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  # long nets here run on met2 and met3, not on met1
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
}

# signals on met1 to met4, met5 carries only the grid
proc set_signal_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
}

proc fail {message} {
  puts "layout: error: $message"
  exit 1
}

source [file join [file dirname [info script]] scan_rules.tcl]
