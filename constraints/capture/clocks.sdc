# Clock of the scan capture mode

# Tester clock
# The capture pulse comes at the shift rate, and test mode runs every register on core_clk
# through the test clock muxes, so the track and SCLK sides share its edges with the core.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.20 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The tester places each edge within 0.5 ns. The falling-edge registers load on the pulse's
# falling edge, and the reset flags open their gates from it, so that edge may come 0.5 ns
# early or late.
set_clock_latency -source -fall -early -0.5 [get_clocks core_clk]
set_clock_latency -source -fall -late 0.5 [get_clocks core_clk]

# Test clock muxes
# The clock network check ignores case analysis, so the functional input of each test clock mux is cut here.
set_disable_timing -from A0 -to X [get_cells {u_core.u_clock_reset.u_*_clock_mux.u_cell}]
