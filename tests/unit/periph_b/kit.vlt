`verilator_config
// Kit SRAM models are read as they ship
lint_off -file "*/sg13g2_sram/verilog/*"
