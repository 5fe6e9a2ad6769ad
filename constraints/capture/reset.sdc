# Reset in test mode
# The tester holds rst_n high through each pattern, and it reaches every register directly past
# the bypassed synchronizers, so only a bound is kept. A release comes with a rising edge, and the
# bound of half a period lets it settle before the falling edge that clears the reset flags.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
