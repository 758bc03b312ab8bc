# Netlist of the routed block with every physical cell (taps, fill) and the supply connections, for LVS
read_db $env(HANDOFF_DB)
write_verilog -include_pwr_gnd $env(HANDOFF_NETLIST)
