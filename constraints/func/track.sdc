# Track input, source synchronous to trk_clk
set track_inputs [get_ports {trk_data[*] trk_sof trk_valid}]
set_input_delay -clock trk_clk -max 4.5 $track_inputs
set_input_delay -clock trk_clk -min 1.0 $track_inputs
