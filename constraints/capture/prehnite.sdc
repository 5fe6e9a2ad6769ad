# Scan capture mode of Prehnite-RAW
source constraints/capture/clocks.sdc

# Mode
# A capture pulse comes with test_mode high and scan_en low. Every register then takes its
# functional input on core_clk, and every clock gate passes the pulse only if its functional
# enable is high. The shift mode times the changes of scan_en around the pulse, so it is held here.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Interfaces
source constraints/capture/tester.sdc
source constraints/capture/reset.sdc
