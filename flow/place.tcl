# Placement: global placement, repair and legalization at the slow corner
source flow/common.tcl
load_checkpoint $env(FLOW_OUT_DIR)/scan.odb
set_dont_use $env(PLACE_DONT_USE)

# a buffer at every port that switches; scan_en gets its tree in repair
buffer_ports

# a first placement without timing, then the ports again beside the logic they serve
global_placement -skip_io -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)
place_ports_on_edges

global_placement -timing_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
puts "placed timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $env(FLOW_OUT_DIR)/place_setup.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $env(FLOW_OUT_DIR)/place_setup.rpt

write_checkpoint_files place
report_design_area
