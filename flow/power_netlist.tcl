# Netlist of the clock tree stage, for the workload simulation

read_db $::env(POWER_DB)
write_verilog $::env(POWER_NETLIST)
