set constraints_dir [file dirname [info script]]
source [file join $constraints_dir clinker_acq_clocks.tcl]
create_clock -name scan_clk -period 50.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]
source [file join $constraints_dir clinker_acq_derates.tcl]

# Test mode puts scan_clk on the core and ring trees and bypasses the reset
# synchronizers. Both legs keep running on their raw clocks, so their gates
# keep their enable checks. scan_en stays free to time shift and capture.
set_case_analysis 1 [get_ports test_mode]

# The clock mux must not narrow a phase of the core clock below 6 ns at any sink
set_min_pulse_width 6.0 [get_clocks scan_clk]

set core_clocks scan_clk
set ring_clocks scan_clk
source [file join $constraints_dir clinker_acq_ports.tcl]

# scan enable and the resets that scan drives directly
port_budget input 0.40 scan_clk [get_ports {scan_en core_rst_n ring_rst_n}]

# The soft-bus reset and the clock mux reset still reach registers on clocks
# that scan does not drive. Both are bounded to the fastest such clock.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports fec_rst_n]
set_max_delay 10.582 -ignore_clock_latency -from [get_ports clk_rst_n]
set_false_path -hold -from [get_ports {fec_rst_n clk_rst_n}]

# In test mode the ring domain runs on scan_clk and still exchanges requests
# and enables with the legs through synchronizers. Each direction is bounded
# to the leg's period.
set_max_delay 10.582 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_w]
set_max_delay 10.582 -ignore_clock_latency -from [get_clocks clk_w] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_w]
set_false_path -hold -from [get_clocks clk_w] -to [get_clocks scan_clk]
set_max_delay 25.000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_n]
set_max_delay 25.000 -ignore_clock_latency -from [get_clocks clk_n] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_n]
set_false_path -hold -from [get_clocks clk_n] -to [get_clocks scan_clk]
