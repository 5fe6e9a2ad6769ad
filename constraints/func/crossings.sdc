# Clock domain crossings and asynchronous inputs

# The bounds below are 8 ns, a little under one core period, counted from the
# launching register without clock latency, where no other figure is given. A
# synchronizer, or a register that is read only after one, then sees its data
# settle within one receiving cycle.

# Chip reset
# rst_n asserts asynchronously and is released into each domain through its
# own reset synchronizer. The input delay only gives the port a reference.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Track FIFO, trk_clk to core_clk
# The write pointer is Gray coded and passes a two-flop synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_core.u_track_fifo.write_gray*}] \
  -to [get_pins {u_core.u_track_fifo.g_pointer_sync*u_write_sync.meta*/D}]
set_false_path -hold -from [get_cells {u_core.u_track_fifo.write_gray*}] \
  -to [get_pins {u_core.u_track_fifo.g_pointer_sync*u_write_sync.meta*/D}]

# An entry is read only after the synchronized write pointer has passed it, two core cycles or more after its write.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_core.u_track_fifo.entry*}] \
  -to [get_cells {u_core.u_track_fifo.out_data* u_core.u_track_fifo.out_sof*}]
set_false_path -hold -from [get_cells {u_core.u_track_fifo.entry*}] \
  -to [get_cells {u_core.u_track_fifo.out_data* u_core.u_track_fifo.out_sof*}]

# A lost byte flips a toggle that a synchronizer carries into the core.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_core.u_track_fifo.overflow_toggle*}] \
  -to [get_pins {u_core.u_track_fifo.u_overflow_sync.meta*/D}]
set_false_path -hold -from [get_cells {u_core.u_track_fifo.overflow_toggle*}] \
  -to [get_pins {u_core.u_track_fifo.u_overflow_sync.meta*/D}]

# Track FIFO, core_clk to trk_clk
# The read pointer is Gray coded and passes a two-flop synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_core.u_track_fifo.read_gray*}] \
  -to [get_pins {u_core.u_track_fifo.g_pointer_sync*u_read_sync.meta*/D}]
set_false_path -hold -from [get_cells {u_core.u_track_fifo.read_gray*}] \
  -to [get_pins {u_core.u_track_fifo.g_pointer_sync*u_read_sync.meta*/D}]

# The write enable is a registered level that a synchronizer takes.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_core.u_track_fifo.enable_core*}] \
  -to [get_pins {u_core.u_track_fifo.u_enable_sync.meta*/D}]
set_false_path -hold -from [get_cells {u_core.u_track_fifo.enable_core*}] \
  -to [get_pins {u_core.u_track_fifo.u_enable_sync.meta*/D}]

# SPI requests, spi_sclk to core_clk
# Each request flips a toggle that a synchronizer carries into the core.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_core.u_spi_port.req_toggle*}] \
  -to [get_pins {u_core.u_reg_file.u_request_sync.meta*/D}]
set_false_path -hold -from [get_cells {u_core.u_spi_port.req_toggle*}] \
  -to [get_pins {u_core.u_reg_file.u_request_sync.meta*/D}]

# The holding registers are loaded with the toggle and stay until the next frame, so the core reads them settled.
set_max_delay 8.0 -ignore_clock_latency \
  -from [get_cells {u_core.u_spi_port.req_write* u_core.u_spi_port.req_addr* u_core.u_spi_port.req_wdata*}] \
  -to [get_clocks core_clk]
set_false_path -hold \
  -from [get_cells {u_core.u_spi_port.req_write* u_core.u_spi_port.req_addr* u_core.u_spi_port.req_wdata*}] \
  -to [get_clocks core_clk]

# Chip select is sampled in the core to arm the SCLK side after a reset. Its
# bound adds the 25 ns input delay, which the path counts from the SCLK edge.
set_max_delay 33.0 -ignore_clock_latency -from [get_ports spi_cs_n] \
  -to [get_pins {u_core.u_reg_file.u_cs_sync.meta*/D}]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_pins {u_core.u_reg_file.u_cs_sync.meta*/D}]

# SPI answers, core_clk to spi_sclk
# The acknowledge toggle passes a synchronizer on the SCLK side.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_core.u_reg_file.ack_toggle*}] \
  -to [get_pins {u_core.u_spi_port.u_ack_sync.meta*/D}]
set_false_path -hold -from [get_cells {u_core.u_reg_file.ack_toggle*}] \
  -to [get_pins {u_core.u_spi_port.u_ack_sync.meta*/D}]

# The answer is held from before the acknowledge flips until the next request.
set_max_delay 8.0 -ignore_clock_latency \
  -from [get_cells {u_core.u_reg_file.rsp_refused* u_core.u_reg_file.rsp_data*}] -to [get_clocks spi_sclk]
set_false_path -hold \
  -from [get_cells {u_core.u_reg_file.rsp_refused* u_core.u_reg_file.rsp_data*}] -to [get_clocks spi_sclk]

# The core reset and the arm bit hold the SCLK side in reset. SCLK runs only
# in a frame, which starts long after the core reset is released.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_core.u_clock_reset.u_core_reset.released*}] \
  -to [get_clocks spi_sclk]
set_false_path -hold \
  -from [get_cells {u_core.u_clock_reset.u_core_reset.released* u_core.u_reg_file.spi_armed*}] \
  -to [get_clocks spi_sclk]

# When spi_cs_n falls between the third and fifth core_clk edges after rst_n rises, the arm bit
# releases the SCLK side on the fifth, with spi_cs_n already low, and the first SCLK rise may come
# 7.6 ns after that core_clk edge at the pins. The bound keeps 2.6 ns of that for the core clock's
# insertion delay, which it does not count.
set_max_delay 5.0 -ignore_clock_latency -from [get_cells {u_core.u_reg_file.spi_armed*}] \
  -to [get_clocks spi_sclk]
