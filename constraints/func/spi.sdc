# SPI port, mode 0

# MOSI
# A mode 0 master changes MOSI on the falling edge of SCLK, so its 20 ns count from that edge and
# the chip samples it on the next rising edge. Against the rising edge MOSI could change with the
# edge that samples it, and hold repair put delay cells behind its pad for that.
set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_mosi]

# Chip select against the rising SCLK edge that samples it
# The fall of chip select releases the SCLK side's reset, and the first SCLK rise may come 25 ns
# later, so the recovery check gets 25 ns of the 50 ns period.
set_input_delay -clock spi_sclk -max 25.0 [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_cs_n]

# MISO leaves on a rising edge and the master samples it on the next one
set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Interrupt
# spi_irq is a level that the host reads at any time, so only its delay from
# the status register to the pad is bounded. The output delay only gives the
# port a reference.
set_output_delay -clock core_clk 0.0 [get_ports spi_irq]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports spi_irq]
set_false_path -hold -to [get_ports spi_irq]
