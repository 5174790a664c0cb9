# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers. Each port gets a
# delay for every clock in the list, so the flow can time all its modes at once.
source /opt/signoff/sdc.tcl

proc port_budget {way share clocks ports} {
  set add {}
  foreach clock $clocks {
    set outside [at_mean_arrival $clock]
    set period [get_property [get_clocks $clock] period]
    set_${way}_delay {*}$outside -max [expr {$share * $period}] {*}$add $ports
    set_${way}_delay {*}$outside -min 0.0 -add_delay $ports
    set add -add_delay
  }
}

# samples, symbols, NCO word and configuration link
port_budget input 0.40 $core_clocks [get_ports smp_*]
port_budget input 0.45 $core_clocks [get_ports sym_*]
port_budget output 0.50 $core_clocks [get_ports nco_*]
port_budget input 0.45 $core_clocks [get_ports cfg_ready]
port_budget output 0.45 $core_clocks [get_ports {cfg_valid cfg_addr* cfg_data*}]

# soft bus
port_budget input 0.45 clk_fec [get_ports soft_in_*]
port_budget output 0.45 clk_fec [get_ports soft_out_*]

# register ring and lock status
port_budget input 0.40 $ring_clocks [get_ports ring_in_*]
port_budget output 0.40 $ring_clocks [get_ports ring_out_*]
port_budget output 0.40 $ring_clocks [get_ports lock_*]

# chains 0 to 6 hold the core domain and chain 7 the ring domain
set core_chains {0 1 2 3 4 5 6}
port_budget input 0.40 $core_clocks [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]]
port_budget output 0.40 $core_clocks [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]
port_budget input 0.40 $ring_clocks [get_ports {scan_in[7]}]
port_budget output 0.40 $ring_clocks [get_ports {scan_out[7]}]
