set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clinker_acq_clocks.tcl]
source [file join $constraints_dir clinker_acq_derates.tcl]

# Mode N with scan off. The W leg is held closed at its join input, so clk_w
# reaches only its own leg and both gates keep their enable checks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_clock_mux.u_join_inv_w.gen_cell.u_cell/A]

# The clock mux must not narrow a phase of the core clock below 6 ns at any sink
set_min_pulse_width 6.0 [get_clocks clk_n]

set core_clocks clk_n
set ring_clocks clk_ring
source [file join $constraints_dir clinker_acq_ports.tcl]

# Resets are asserted asynchronously and released through synchronizers on
# their own clocks. The raw edge is bounded to the fastest clock it reaches.
set_max_delay 25.000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 40.000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_max_delay 11.111 -ignore_clock_latency -from [get_ports fec_rst_n]
set_max_delay 10.582 -ignore_clock_latency -from [get_ports clk_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n fec_rst_n clk_rst_n}]

# Ring and core meet only through two-flop synchronizers and words held stable
# under a synchronized handshake. Both directions are bounded to the core
# period so that a held word settles before its qualifier is sampled.
set_max_delay 25.000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_n]
set_max_delay 25.000 -ignore_clock_latency -from [get_clocks clk_n] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_n]
set_false_path -hold -from [get_clocks clk_n] -to [get_clocks clk_ring]

# The idle W leg still takes its request from the ring domain and returns its
# enable through a synchronizer, bounded to the clk_w period.
set_max_delay 10.582 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_w]
set_max_delay 10.582 -ignore_clock_latency -from [get_clocks clk_w] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_w]
set_false_path -hold -from [get_clocks clk_w] -to [get_clocks clk_ring]
