# Clocks of the functional mode

# Board clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The workload runs the track clock 0.5% above its 10 ns, so it is timed there too.
create_clock -name trk_clk -period 9.95 [get_ports trk_clk]
set_clock_uncertainty -setup 0.30 [get_clocks trk_clk]
set_clock_uncertainty -hold 0.05 [get_clocks trk_clk]

create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.50 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# Duty cycles at the pins
# Each clock's falling edge may come early or late by the spread of its duty cycle about 50%. A
# source latency on the falling edge alone, early and late, times every path that starts or ends
# on a falling edge at the worst end of the range (the rw_clk register, the rewrite outputs
# against rw_clk, MOSI) and leaves full-cycle paths as they were.

# core_clk, 45 to 55%
set_clock_latency -source -fall -early -0.435 [get_clocks core_clk]
set_clock_latency -source -fall -late 0.435 [get_clocks core_clk]

# trk_clk, 40 to 60%
set_clock_latency -source -fall -early -0.995 [get_clocks trk_clk]
set_clock_latency -source -fall -late 0.995 [get_clocks trk_clk]

# spi_sclk, 45 to 55%
set_clock_latency -source -fall -early -2.5 [get_clocks spi_sclk]
set_clock_latency -source -fall -late 2.5 [get_clocks spi_sclk]

# Rewrite clock
# The port's gate passes every second core_clk pulse, the one where the divider rises, so the
# clock is high for half a core period in two.
create_generated_clock -name rw_clk_div -source [get_ports core_clk] -master_clock core_clk \
  -edges {1 2 5} [get_pins {u_core.u_clock_reset.u_rw_clock_gate.u_cell/GCLK}]
set_clock_uncertainty -setup 0.522 [get_clocks rw_clk_div]
set_clock_uncertainty -hold 0.05 [get_clocks rw_clk_div]

# The forwarded clock comes from a falling-edge register of core_clk, so its
# rising edges are core_clk edges 4 and 8, 1.5 core periods after each data launch.
create_generated_clock -name rw_clk -source [get_ports core_clk] -master_clock core_clk \
  -edges {4 6 8} [get_ports rw_clk]
set_clock_uncertainty -setup 0.522 [get_clocks rw_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rw_clk]
