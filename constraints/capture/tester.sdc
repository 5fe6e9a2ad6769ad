# Tester budgets around a capture pulse

set tester_inputs [get_ports {trk_clk trk_data[*] trk_sof trk_valid spi_sclk spi_cs_n spi_mosi rw_hold}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 1.0 $tester_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min -2.0 [all_outputs]

# MOSI
# The tester holds spi_mosi low through the capture as well as the shift. It is no scan input, and
# the SCLK side's clock comes through its test mux later than the pad's data, by more than the
# tester's 1 ns of hold.
set_case_analysis 0 [get_ports spi_mosi]
