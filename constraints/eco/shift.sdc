# Scan shift, release 1.0.1 additions

# Tester clock
# The tester places each edge of core_clk within 0.5 ns, so the falling edge may come that much
# early or late. Only paths that start or end on a falling edge feel it (the rw_clk register and
# its pad, the lockup latches).
set_clock_latency -source -fall -early -0.5 [get_clocks core_clk]
set_clock_latency -source -fall -late 0.5 [get_clocks core_clk]

# MOSI
# The tester holds spi_mosi low through the shift. It is no scan input, and while scan_en is high
# no register takes its functional input, so its paths to the SCLK side's registers carry nothing.
set_case_analysis 0 [get_ports spi_mosi]
