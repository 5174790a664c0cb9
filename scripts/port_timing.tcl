# port slacks of the flat routed block, or of its model in a wrapper, in one
# mode at one corner
set_thread_count 4
read_liberty $::env(CORNER_LIB)

if {$::env(SIDE) eq "flat"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_def $::env(LAYOUT_DEF)

  # as in sign-off: the committed SDC, the corner's SRAM derates, propagated
  # clocks and the extracted parasitics
  set ::env(SIGNOFF_ROLE) $::env(ROLE)
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
}

report_worst_slack -max
report_worst_slack -min

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e6} {
    return none
  }
  return [format %.4f $value]
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $sources || [get_property $port direction] in {power ground}} {
    continue
  }
  set setup [slack_text [get_property $port slack_max]]
  set hold [slack_text [get_property $port slack_min]]
  puts "check: port $name [get_property $port direction] setup $setup hold $hold"
}

# Arrivals that the port budgets count from: the mean over the registers,
# and the early and late arrival at the register nearest the mean.
if {$::env(SIDE) eq "flat"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
      # in shift the ring tree carries scan_clk, so clk_ring reaches no register
      continue
    }
    set pin [lindex $words 3]
    puts [format "check: arrival %s mean %.4f early %.4f late %.4f at %s" $name [mean_clock_arrival $name] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}

# the wrapper's clock pins: arrival and slew from the port's driver
if {$::env(SIDE) eq "model"} {
  foreach source $sources {
    set pin [get_pins $::env(BLOCK_INSTANCE)/$source]
    puts "check: clock_pin $source arrival [format %.4f [get_property $pin arrival_max_rise]] slew [format %.4f [get_property $pin slew_max_rise]]"
  }
}
puts "check: done"
