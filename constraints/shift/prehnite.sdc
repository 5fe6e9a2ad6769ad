# Scan shift mode of Prehnite-RAW

# Clock
# Test mode runs every register on core_clk, through the test clock muxes and
# with every clock gate open, so it is the only clock.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.20 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The tester places each edge of core_clk within 0.5 ns, so the falling edge may come that much
# early or late. Only paths that start or end on a falling edge feel it (the rw_clk register and
# its pad, the lockup latches).
set_clock_latency -source -fall -early -0.5 [get_clocks core_clk]
set_clock_latency -source -fall -late 0.5 [get_clocks core_clk]

# Mode
# Shift holds test_mode high, which selects core_clk at every test clock mux,
# bypasses the reset synchronizers and puts the chains on the rw_data pads.
set_case_analysis 1 [get_ports test_mode]

# Scan enable
# scan_en is high while the chains shift, and it also opens every clock gate through the gate's
# test enable. The tester lowers it for capture with core_clk running, so the port stays free and
# its paths to the gates' test enables and to every scan register's SCE pin are timed against
# their clocks.

# The clock network check ignores case analysis, so the functional input of each test clock mux is cut here.
set_disable_timing -from A0 -to X [get_cells {u_core.u_clock_reset.u_*_clock_mux.u_cell}]

# Board
set_load 10 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Design rules
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Tester budgets
set tester_inputs [get_ports {trk_clk trk_data[*] trk_sof trk_valid spi_sclk spi_cs_n spi_mosi rw_hold}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 1.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min -2.0 [all_outputs]

# scan_en changes only in the low phase, up to 15 ns after the falling edge, so that the
# falling-edge registers shift before a capture and capture on its falling edge. The window is
# set against the falling edge, so a rising-edge register sees the change 5 ns before its next
# edge and a falling-edge register 25 ns before its own. The earliest change is 5 ns after the
# falling edge, which is what a falling-edge register's hold sees, and the tester's 1 ns after
# the rising edge is kept for the others.
set_input_delay -clock core_clk -clock_fall -max 15.0 [get_ports scan_en]
set_input_delay -clock core_clk -clock_fall -min 5.0 -add_delay [get_ports scan_en]
set_input_delay -clock core_clk -min 1.0 -add_delay [get_ports scan_en]

# Reset
# The tester holds rst_n high through the shift. In test mode it reaches every register directly
# past the bypassed synchronizers, and the tester changes it only with scan_en low, 1 to 10 ns
# after a rising edge of core_clk. Its removal is then checked against that edge and its
# recovery against the next, the falling edge at 20 ns for the reset flags, which must find them
# released.
set_input_delay -clock core_clk -min 1.0 [get_ports rst_n]
set_input_delay -clock core_clk -max 10.0 [get_ports rst_n]

# MOSI
# The tester holds spi_mosi low through the shift. It is no scan input, and while scan_en is high
# no register takes its functional input, so its paths to the SCLK side's registers carry nothing.
set_case_analysis 0 [get_ports spi_mosi]
