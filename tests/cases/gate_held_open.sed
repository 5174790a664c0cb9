/^ *sky130_fd_sc_hd__s\{0,1\}dlclkp_[0-9]* \\gen_lane\[1\]\.u_lock_lane\.u_clock_gate\.gen_cell\.u_cell /,/);/s/\.GATE([^)]*)/.GATE(1'b1)/
