/^ *sky130_fd_sc_hd__s\{0,1\}df[a-z]*_[0-9]* \\gen_lane\[1\]\.u_lock_lane\.phase_increment\[0\]\$_DFFE_PP_ /{
  :statement
  /);/!{
    N
    b statement
  }
  s/^\( *\)\(.*\)\.D(\([^)]*\))/\1wire hold_broken_d;\
\1wire hold_broken_inverse;\
\1sky130_fd_sc_hd__inv_1 hold_broken_inverter (.A(\\gen_lane[1].u_lock_lane.phase_increment[0]$_DFFE_PP_ .Q),\
\1    .Y(hold_broken_inverse));\
\1sky130_fd_sc_hd__mux2_1 hold_broken_mux (.A0(hold_broken_inverse),\
\1    .A1(\3),\
\1    .S(\\gen_lane[1].u_lock_lane.u_clock_gate.gen_cell.u_cell .GATE),\
\1    .X(hold_broken_d));\
\1\2.D(hold_broken_d)/
}
