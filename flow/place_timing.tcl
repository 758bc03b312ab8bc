# Placed timing of one mode at the slow corner, with ideal clocks and placement parasitics
source flow/common.tcl
set mode $env(TIMING_MODE)
set name $env(TIMING_NAME)
set out $env(FLOW_OUT_DIR)

# The DEF serves both the layout tool and the sign-off timer, which cannot read the other's database.
read_def $out/place.def
read_sdc constraints/$mode.sdc
set_wire_values
estimate_parasitics -placement

# one summary line: setup WNS, TNS and failing endpoints, then the worst hold slack before any hold repair
set summary [open $out/place_timing_$name.tsv w]
puts $summary [format "%s\t%.1f\t%.1f\t%d\t%.1f" $mode [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::endpoint_violation_count max] [sta::worst_slack -min]]
close $summary

# the worst setup paths stage by stage, then the worst endpoints
set report $out/place_timing_$name.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report
report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 >> $report

# the sign-off timer's setup endpoints within 75 ps of failing, for the histogram by unit
# (flow/slack_histogram.py)
if {[string match *-signoff $name]} {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 75 -format end \
    -digits 1 > $out/place_timing_$name.ends
}
