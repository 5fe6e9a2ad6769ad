# SPI port, mode 0

# MOSI and chip select against the rising SCLK edge that samples them
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs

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
