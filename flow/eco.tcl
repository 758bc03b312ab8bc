# ECO on the routed database: the last setup misses are mended by threshold swaps alone. A cell and its
# flavours share footprint, pins and blockages, so no cell moves and no wire changes. The timer reads the
# routed block's parasitics as the sign-off timer extracts them (layout/route.spef), at the slow corner
# alone as sign-off reads setup: with both corners loaded it takes another register as the port budgets'
# mean clock arrival. The sign-off timer reads hold again on the result (route-timing, check-routed).
set ::clock_tree_built 1
source flow/common.tcl
set_mode func
load_checkpoint $env(FLOW_OUT_DIR)/route.odb
set_propagated_clock [all_clocks]
set out $env(FLOW_OUT_DIR)
read_spef $out/route.spef

proc eco_report {when} {
  puts "timing $when"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

# the masters before, to count and list the swaps
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

eco_report "on the routed block"
set_dont_use $env(PLACE_DONT_USE)

# Hold repair may have put delay cells on a path that the sign-off timer reads later than the flow did, so
# they may change flavour too.
unset_dont_use $env(CTS_HOLD_CELLS)
repair_timing -setup -sequence $env(ECO_MOVES) -match_cell_footprint -setup_margin $env(ECO_SETUP_MARGIN) \
  -skip_last_gasp
eco_report "after the ECO"

set swaps [open $out/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    error "eco: $name is new; the ECO may only change flavours"
  }
  set old [dict get $before $name]
  if {$old ne $master} {
    set old_master [[ord::get_db] findMaster $old]
    if {[$old_master getWidth] != [[$inst getMaster] getWidth] || [$old_master getHeight] != [[$inst getMaster] getHeight]} {
      error "eco: $name changed footprint from $old to $master"
    }
    puts $swaps "$name $old $master"
    incr count
  }
}
close $swaps
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: the instance count changed"
}
puts "eco: $count threshold swaps, no cell moved"

report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/eco_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out/eco_hold.rpt

write_checkpoint_files eco
set final $env(FINAL_DIR)
file mkdir $final
write_db $final/$env(DESIGN).odb
write_def $final/$env(DESIGN).def
write_verilog -remove_cells $env(ROUTE_FILL_CELLS) $final/$env(DESIGN).v
report_design_area
