# Functional mode, release 1.0.1 additions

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

# MOSI
# A mode 0 master changes MOSI on the falling edge of SCLK, so its 20 ns count from that edge and
# the chip samples it on the next rising edge. These replace the input delays against the rising
# edge.
set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_mosi]

# SCLK side release after a chip reset
# When spi_cs_n falls between the third and fifth core_clk edges after rst_n rises, the arm bit
# releases the SCLK side on the fifth, with spi_cs_n already low, and the first SCLK rise may come
# 7.6 ns after that core_clk edge at the pins. The bound keeps 2.6 ns of that for the core clock's
# insertion delay, which it does not count. This tightens the crossing bound of 8 ns.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells {u_core.u_reg_file.spi_armed*}] \
  -to [get_clocks spi_sclk]
