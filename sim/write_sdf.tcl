# Delays of the routed layout at one corner, for the timed netlist simulations
set corner $env(SDF_CORNER)
set out $env(SDF_FILE)

foreach lef [list $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [expr {$corner eq "fast" ? $env(FAST_LIBS) : $env(SLOW_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_def $env(SDF_DEF)

# The functional clocks and port loads, with the trees propagated. The test pins that the functional
# constraints hold constant are freed, so that every arc through them gets its delay too.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins {u_tap.scan_mode*/QN}]
set_propagated_clock [all_clocks]

# extracted wires, handed to the timer as SPEF
source $env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
file delete $out.spef

write_sdf -divider . -digits 4 -no_timestamp -no_version $out.new
file rename -force $out.new $out
puts "sdf: $corner corner written to $out"
