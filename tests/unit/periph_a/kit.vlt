`verilator_config
// Kit cell models are read as they ship
lint_off -file "*/sg13g2_stdcell/verilog/*"
