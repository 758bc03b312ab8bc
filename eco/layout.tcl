# Frame reference ECO on release 1.2's routed database
set ::flow_corners 1
set ::clock_tree_built 1
source flow/common.tcl
set_mode func
load_checkpoint $env(ECO_START_DB)
set_propagated_clock [all_clocks]
source flow/test_modes.tcl
set out $env(ECO_OUT_DIR)
set_routing_layers -signal $env(FLOOR_SIGNAL_LAYERS) -clock $env(ROUTE_CLOCK_LAYERS)

set db [ord::get_db]
set block [ord::get_db_block]
set start_count [llength [$block getInsts]]
set fillers [list]
foreach master $env(ROUTE_FILL_CELLS) {
  lappend fillers $master
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend ::eco_touched $name
  }
  return $net
}

proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
  lappend ::eco_touched $net_name
}

# Free sites: runs of fill cells in one row, left to right, nearest the register first. A new cell
# takes the start of a run as wide as itself, and the rest of the run is filled again at the end.
proc eco_free_site {width origin} {
  set runs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::fillers [[$inst getMaster] getName]] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend runs $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  lassign $origin origin_x origin_y
  set best {}
  set best_distance 1e12
  dict for {y cells} $runs {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      set start [lindex $cells $i 0]
      set taken [list]
      set end $start
      for {set j $i} {$j < $count && $end - $start < $width} {incr j} {
        lassign [lindex $cells $j] x w inst
        if {$x != $end} {
          break
        }
        lappend taken $inst
        set end [expr {$x + $w}]
      }
      if {$end - $start < $width} {
        continue
      }
      set distance [expr {abs($start - $origin_x) + abs($y - $origin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $start $y $taken]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no free run of $width units"
  }
  return $best
}

# change from eco/change.py
set ::eco_touched [list]
set added 0
set rewired 0
set change [open $env(ECO_CHANGE)]
set register ""
while {[gets $change line] >= 0} {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    register {
      set register [eco_inst [lindex $fields 1]]
    }
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell $master_name"
      }
      lassign [$register getLocation] x y
      lassign [eco_free_site [$master getWidth] [list $x $y]] site_x site_y taken
      set orient [[lindex $taken 0] getOrient]
      foreach filler $taken {
        odb::dbInst_destroy $filler
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $site_x $site_y
      $inst setPlacementStatus PLACED
      foreach pair [lrange $fields 3 end] {
        lassign [split $pair =] pin net_name
        eco_connect $inst $pin $net_name
      }
      puts "eco: $name ($master_name) at [expr {$site_x / 1000.0}] [expr {$site_y / 1000.0}] um, in place of\
        [llength $taken] fill cells"
      incr added
    }
    connect {
      lassign $fields - inst_name pin net_name
      eco_connect [eco_inst $inst_name] $pin $net_name
    }
    rewire {
      lassign $fields - inst_name pin net_name
      eco_connect [eco_inst $inst_name] $pin $net_name
      incr rewired
    }
    "" - "#" {
    }
    default {
      if {![string match "#*" $line]} {
        error "eco: change line not understood: $line"
      }
    }
  }
}
close $change
global_connect

# every touched net is routed again from its pins
set touched [lsort -unique $::eco_touched]
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/eco_drc.rpt {*}[layout_options detailed_route]
set violations [layout_route_violations]
puts "router violations: $violations"
set antenna_count [check_antennas -report_file $out/eco_antenna.rpt]
puts "antenna violations: $antenna_count"

filler_placement $env(ROUTE_FILL_CELLS)
global_connect
check_placement
puts "eco: $added cells added, $rewired pins rewired, [llength $touched] nets routed again: $touched"

file mkdir $out
write_db $out/$env(DESIGN).odb
write_def $out/$env(DESIGN).def
write_verilog -remove_cells $env(ROUTE_FILL_CELLS) $out/$env(DESIGN).v
report_design_area

layout_extract_for_timing $env(PLATFORM_DIR)/rcx_patterns.rules
puts "timing after the ECO"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -through [get_pins -of_objects [get_cells eco_*]] -path_delay max -format full_clock_expanded \
  -digits 1 > $out/eco_change_setup.rpt
report_checks -through [get_pins -of_objects [get_cells eco_*]] -path_delay min -format full_clock_expanded \
  -digits 1 > $out/eco_change_hold.rpt
