# Reset in test mode
# The tester holds rst_n high through each pattern. It reaches every register directly past the
# bypassed synchronizers, and the tester changes it only with scan_en low, 1 to 10 ns after a
# rising edge of core_clk. Its removal is then checked against that edge and its recovery against
# the next, the falling edge at 20 ns for the reset flags, which must find them released.
set_input_delay -clock core_clk -min 1.0 [get_ports rst_n]
set_input_delay -clock core_clk -max 10.0 [get_ports rst_n]
