# Placement: a first global placement for the scan order, then timing-driven placement, repair and
# legalization at the slow corner
source flow/common.tcl
load_checkpoint $env(FLOW_OUT_DIR)/scan.odb
set_dont_use $env(PLACE_DONT_USE)

# a first placement without timing, which the pins and chains follow
global_placement -skip_io -density $env(PLACE_DENSITY) {*}[layout_options placement]
place_ports_on_edges

# The west and east port budgets count from the mean clock arrival at the port registers, and the
# constraints assume that those registers sit beside their pins. Each is moved to the core edge at its
# pin and held there through timing-driven placement. A register of several ports goes to the port with
# the fewest registers, so the data registers follow their own pins rather than a shared valid or ready.
set block [ord::get_db_block]
set port_registers [dict create]
foreach port [get_ports $env(PLACE_PORT_REGISTER_PORTS)] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set registers {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
      lappend registers [sta::sta_to_db_inst $cell]
    }
  }
  set bterm [sta::sta_to_db_port $port]
  foreach inst [lsort -unique $registers] {
    if {![dict exists $port_registers $inst] || [llength $registers] < [lindex [dict get $port_registers $inst] 1]} {
      dict set port_registers $inst [list $bterm [llength $registers]]
    }
  }
}
set rows [$block getRows]
foreach inst [dict keys $port_registers] {
  set bterm [lindex [dict get $port_registers $inst] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # the row segment nearest to the pin; macros split the rows
  set row ""
  foreach candidate $rows {
    set bounds [$candidate getBBox]
    set gap [expr {abs([$bounds yMin] - $pin_y) + max(0, [$bounds xMin] - $pin_x, $pin_x - [$bounds xMax])}]
    if {$row eq "" || $gap < $row_gap} {
      set row $candidate
      set row_gap $gap
    }
  }
  set bounds [$row getBBox]
  if {abs($pin_x - [$bounds xMin]) < abs($pin_x - [$bounds xMax])} {
    set x [$bounds xMin]
  } else {
    set x [expr {[$bounds xMax] - [[$inst getMaster] getWidth]}]
  }
  $inst setLocation $x [$bounds yMin]
  $inst setPlacementStatus FIRM
}
puts "placement: [dict size $port_registers] port registers moved beside their pins"

source flow/scan_stitch.tcl

# the ports again beside the logic they serve, the chain ends included, then a buffer at every port
# that switches; scan_en gets its tree in repair
place_ports_on_edges
buffer_ports

# timing-driven placement goes on from the first one, so that the chain order stays short
global_placement -timing_driven -skip_initial_place -density $env(PLACE_DENSITY) {*}[layout_options placement]
# released for repair and legalization, which move them little
foreach inst [dict keys $port_registers] {
  $inst setPlacementStatus PLACED
}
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
