# Detailed routing, antennas, fill and the final views
set ::flow_corners 1
set ::clock_tree_built 1
source flow/common.tcl
set_mode func
load_checkpoint $env(FLOW_OUT_DIR)/global_route.odb
set_propagated_clock [all_clocks]
source flow/test_modes.tcl
set out $env(FLOW_OUT_DIR)
set_routing_layers -signal $env(FLOOR_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)

detailed_route -output_drc $out/route_drc.rpt {*}[layout_options detailed_route]
set violations [layout_route_violations]
puts "router violations: $violations"

# ASAP7's technology LEF states no antenna rules, so the check is expected to find nothing.
set antenna_count [check_antennas -report_file $out/route_antenna.rpt]
puts "antenna violations: $antenna_count"

# every gap of every row filled, each in the threshold flavour of its neighbours; the taps stay
filler_placement $env(ROUTE_FILL_CELLS)
global_connect
check_placement

# The views are written ahead of extraction, which drops the router's patches. The ECO stage
# (flow/eco.tcl) writes the final views from them.
write_checkpoint_files route
report_design_area

# timing on extracted wires at both corners
layout_extract_for_timing $env(PLATFORM_DIR)/rcx_patterns.rules
puts "timing on extracted wires"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/route_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out/route_hold.rpt
