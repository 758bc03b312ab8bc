# Timing of one mode at one corner on a stage's DEF, with the trees propagated: setup at the slow
# corner, hold at the fast one, as the sign-off timer reads them
set mode $env(TIMING_MODE)
set corner $env(TIMING_CORNER)
set out $env(TIMING_OUT)

foreach lef [list $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [expr {$corner eq "fast" ? $env(FAST_LIBS) : $env(SLOW_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_def $env(TIMING_DEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# after the clock tree: wires estimated from the placement, clock wires on M5; after routing:
# extracted, and handed to the timer as SPEF
source $env(PLATFORM_DIR)/setRC.tcl
if {$env(TIMING_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out.spef
  read_spef $out.spef
  file delete $out.spef
} else {
  set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}

set summary [open $out.tsv w]
puts $summary [format "%s\t%s\t%.1f\t%.1f\t%d\t%.1f\t%d" $mode $corner [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::endpoint_violation_count max] [sta::worst_slack -min] \
  [sta::endpoint_violation_count min]]
close $summary

set side [expr {$corner eq "fast" ? "min" : "max"}]
report_checks -path_delay $side -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $out.rpt
report_checks -path_delay $side -group_path_count 50 -sort_by_slack -format end -digits 1 >> $out.rpt
report_clock_skew -digits 1 >> $out.rpt

# west and east port registers: clock arrivals and distances from their pins
source flow/port_clocks.tcl

# SRAM clock pins and their launching registers, on the routed block
if {$env(TIMING_PARASITICS) eq "extracted"} {
  source flow/macro_clocks.tcl
}

# every setup endpoint within 75 ps of failing, for the histogram by unit (flow/slack_histogram.py)
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 75 -format end \
    -digits 1 > $out.ends
}
