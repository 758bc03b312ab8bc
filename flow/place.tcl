# Placement: a first global placement for the scan order, then timing-driven placement, repair and
# legalization at the slow corner
source flow/common.tcl
load_checkpoint $env(FLOW_OUT_DIR)/scan.odb
set_dont_use $env(PLACE_DONT_USE)

# a first placement without timing, which the chains follow
global_placement -skip_io -density $env(PLACE_DENSITY) {*}[layout_options placement]
source flow/scan_stitch.tcl

# the ports again beside the logic they serve, the chain ends included, then a buffer at every port
# that switches; scan_en gets its tree in repair
place_ports_on_edges
buffer_ports

# timing-driven placement goes on from the first one, so that the chain order stays short
global_placement -timing_driven -skip_initial_place -density $env(PLACE_DENSITY) {*}[layout_options placement]
estimate_parasitics -placement
repair_design {*}[layout_options placement_repair]
repair_timing -setup
detailed_placement

# Legalization moves cells up to some 20 um where repair crowded them, so setup is repaired once more on the
# legal placement.
estimate_parasitics -placement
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
