# Global routing and repair on global routes
set ::flow_corners 1
set ::clock_tree_built 1
source flow/common.tcl
set_mode func
load_checkpoint $env(FLOW_OUT_DIR)/cts.odb
set_propagated_clock [all_clocks]
source flow/test_modes.tcl
set_dont_use $env(PLACE_DONT_USE)
unset_dont_use $env(CTS_HOLD_CELLS)
set out $env(FLOW_OUT_DIR)

# signals on M2 to M7 (M1 only inside the cells), M8 and M9 are the power grid's
set_routing_layers -signal $env(FLOOR_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)
foreach {layer share} $env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "timing on global routes"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes; the touched nets are routed again at the end
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $env(ROUTE_HOLD_MARGIN) -setup_margin $env(ROUTE_SETUP_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repaired.rpt

estimate_parasitics -global_routing
puts "timing after repair on global routes"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
write_checkpoint_files global_route

