# Verilog netlist of a placed or routed DEF, for the netlist simulations
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(NETLIST_DEF)
write_verilog $env(NETLIST_FILE)
