# Synthesis of the flat block with gatesyn
set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT_DIR)
file mkdir $out_dir

# libraries: slow corner, LVT first so that it sets the units and the base flavour, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}

# cells kept out of mapping
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high $env(SYNTH_TIE_HIGH) -low $env(SYNTH_TIE_LOW)

# sources; units still being written stand in as black boxes while SYNTH_BLACKBOXES names them
set options {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$env(SYNTH_SOURCES)

# registers stay one for one with the RTL, in their own polarity, so that the scan swap and the
# equivalence check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $env(SYNTH_THREADS)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate > $out_dir/estimate.rpt
