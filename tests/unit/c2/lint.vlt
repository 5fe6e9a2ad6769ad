`verilator_config
// Assertions sample rst_n in their disable condition
lint_off -rule SYNCASYNCNET -file "*rtl/c2_*.sv"
// The audit uses the locator only, and Omega serves the C1 error values
lint_off -rule UNUSEDSIGNAL -file "*rtl/c2_column_group.sv" -match "*omega*"
// Kit cell models are read as they ship
lint_off -file "*/sg13g2_stdcell/verilog/*"
