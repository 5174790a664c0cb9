# functional clocks
create_clock -name clk_w -period 10.582 [get_ports clk_w]
create_clock -name clk_n -period 25.000 [get_ports clk_n]
create_clock -name clk_fec -period 11.111 [get_ports clk_fec]
create_clock -name clk_ring -period 40.000 [get_ports clk_ring]

# Uncertainty is 3% of the period for setup and 50 ps for hold. No latency is
# set, because every clock is propagated through its tree, so the uncertainty
# stands for source jitter alone. Skew comes from the tree and on-chip
# variation from the derates, so neither is counted twice (STA Mentor Guide,
# clock uncertainty versus clock latency; Clock Characteristic Constraints,
# section 4; Setup Uncertainty in Digital Circuits, section 2).
set_clock_uncertainty -setup 0.318 [get_clocks clk_w]
set_clock_uncertainty -setup 0.750 [get_clocks clk_n]
set_clock_uncertainty -setup 0.334 [get_clocks clk_fec]
set_clock_uncertainty -setup 1.200 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_w clk_n clk_fec clk_ring}]
