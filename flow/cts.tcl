# Clock trees for clk, pclk and tck, then setup and hold repair at both corners
set ::flow_corners 1
source flow/common.tcl
set_mode func
load_checkpoint $env(FLOW_OUT_DIR)/place.odb
set_dont_use $env(PLACE_DONT_USE)
unset_dont_use $env(CTS_HOLD_CELLS)
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a tree of their own that arrives well before the
# registers, which costs hold buffers at every macro input. Each SRAM's clock comes from its own
# clock gate, whose clock pin is taken off here and hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [[[$inst findITerm clk] getNet] getITerms]] != 2} {
    error "clock tree: [$inst getName] is not clocked by a clock gate of its own"
  }
  set pin [$gate findITerm CLK]
  lappend macro_clocks [list $inst $gate [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock tree: [llength $macro_clocks] macro clock gates taken off"

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
estimate_parasitics -placement

clock_tree_synthesis -buf_list $env(CTS_BUFFERS) -root_buf $env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $env(CTS_CLUSTER_SIZE) {*}[layout_options clock_tree]

# nets of the ungated tree of a clock port, and the leaf nets among them that clock registers
proc tree_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match BUF* $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* $name]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM's clock gate stands at the level of the leaf buffers, fed from the net ahead of the
# leaf buffer nearest to the SRAM, and drives the macro's clock pin alone. The pin loads as much as
# a whole leaf cluster, so it is hung on no leaf net itself.
set leaf_drivers {}
set count 0
foreach macro $macro_clocks {
  lassign $macro inst gate clock
  if {![dict exists $leaf_drivers $clock]} {
    set drivers {}
    foreach net [tree_leaves $clock] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
    }
    dict set leaf_drivers $clock $drivers
  }
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach driver [dict get $leaf_drivers $clock] {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no register leaf of $clock for [$inst getName]"
  }

  # the gate stands just outside the macro's halo on its pin side; legalizing finds its site
  set box [$inst getBBox]
  set halo [expr {round($env(FLOOR_HALO) * [$block getDefUnits])}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - [[$gate getMaster] getWidth]}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  [[$inst findITerm clk] getNet] setSigType CLOCK
  incr count
  puts [format "clock tree: %s gated beside %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement

# Port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source flow/test_modes.tcl
set_wire_values
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# repair at both corners; hold keeps a margin for the difference between estimate and extraction
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $env(CTS_HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
puts "timing after the clock tree"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_cts -out_file $env(FLOW_OUT_DIR)/cts.rpt

write_checkpoint_files cts
report_design_area
