set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clinker_acq_clocks.tcl]
create_clock -name scan_clk -period 50.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# The core tree carries clk_w, clk_n or scan_clk behind the clock mux, and the
# ring tree clk_ring or scan_clk behind its test mux, never two at once. All
# modes are optimized together, and scan_en and test_mode stay free.
set_clock_groups -physically_exclusive -group clk_w -group clk_n -group scan_clk
set_clock_groups -physically_exclusive -group clk_ring -group scan_clk

source [file join $constraints_dir clinker_acq_derates.tcl]

# The clock mux must not narrow a phase of the core clock below 6 ns at any
# sink, and of clk_w at the 94.5 MHz grade below 5.0 ns.
set_min_pulse_width 5.0 [get_clocks clk_w]
set_min_pulse_width 6.0 [get_clocks {clk_n scan_clk}]

set core_clocks {clk_w clk_n scan_clk}
set ring_clocks {clk_ring scan_clk}
source [file join $constraints_dir clinker_acq_ports.tcl]

# scan enable
port_budget input 0.40 scan_clk [get_ports scan_en]

# test_mode is static in every test and in mission mode, and each sign-off
# mode holds it by case analysis. Its paths into the clock and reset muxes
# need no repair here.
set_false_path -from [get_ports test_mode]

# Resets are asserted asynchronously and released through synchronizers on
# their own clocks. The raw edge is bounded to the fastest clock it reaches.
set_max_delay 10.582 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 40.000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_max_delay 11.111 -ignore_clock_latency -from [get_ports fec_rst_n]
set_max_delay 10.582 -ignore_clock_latency -from [get_ports clk_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n fec_rst_n clk_rst_n}]

# Ring and core, and ring and each leg, meet only through synchronizers and
# held words. Each direction is bounded to the faster period.
set_max_delay 10.582 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_w]
set_max_delay 10.582 -ignore_clock_latency -from [get_clocks clk_w] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_w]
set_false_path -hold -from [get_clocks clk_w] -to [get_clocks clk_ring]
set_max_delay 25.000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_n]
set_max_delay 25.000 -ignore_clock_latency -from [get_clocks clk_n] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_n]
set_false_path -hold -from [get_clocks clk_n] -to [get_clocks clk_ring]
