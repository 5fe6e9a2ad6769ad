# Functional mode of Prehnite-RAW
source constraints/func/clocks.sdc

# Mode
# Functional use holds test_mode and scan_en low, which selects the
# functional clocks and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The clock network check ignores case analysis, so the test input of each test clock mux is cut here.
set_disable_timing -from A1 -to X [get_cells {u_core.u_clock_reset.u_*_clock_mux.u_cell}]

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
source constraints/func/track.sdc
source constraints/func/spi.sdc
source constraints/func/rewrite.sdc
source constraints/func/crossings.sdc

# Scan paths
# The scan stage writes these exceptions once it has stitched the chains by location, since only
# then are the chains' first flops and lockup latches known. Before that the design holds no
# lockup latch and there is nothing to except.
if {[llength [get_cells -quiet scan_lockup_*]] > 0} {
  source build/flow/scan/scan_exceptions.sdc
}
