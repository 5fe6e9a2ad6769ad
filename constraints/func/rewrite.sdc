# Rewrite port, timed against the forwarded rw_clk at its pin
set rewrite_outputs [get_ports {rw_data[*] rw_valid rw_overflow}]
set_output_delay -clock rw_clk -max 7.5 $rewrite_outputs
set_output_delay -clock rw_clk -min -2.0 $rewrite_outputs

# The formatter raises rw_hold at any time, and a synchronizer takes it. The
# input delay only gives the port a reference.
set_input_delay -clock rw_clk_div 0.0 [get_ports rw_hold]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rw_hold] \
  -to [get_pins {u_core.u_rewrite_port.u_hold_sync.meta*/D}]
set_false_path -hold -from [get_ports rw_hold]
