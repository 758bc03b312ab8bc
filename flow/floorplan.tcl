# Floorplan: outline, macros, taps, pins and power grid
source flow/common.tcl

read_verilog $env(SYNTH_NETLIST)
link_design $env(DESIGN)
read_sdc $env(FLOW_SDC)
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell area counts every flop as the scan twin that replaces it in the next stage.
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
    return "SDF${edge}x${drive}_ASAP7_75t_$flavour"
  }
  return $name
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  } else {
    set twin [$db findMaster [scan_twin [$master getName]]]
    set cell_area [expr {$cell_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
}

# The outline is fixed at RTL freeze: 63% starting utilization at 1.5:1, on the site grid.
set site_width 0.054
set row_height 0.27
set margin $env(FLOOR_CORE_MARGIN)
set sites [expr {int(round(($env(FLOOR_DIE_WIDTH) - 2 * $margin) / $site_width))}]
set rows [expr {int(round(($env(FLOOR_DIE_HEIGHT) - 2 * $margin) / $row_height))}]
set core_area [expr {$sites * $site_width * $rows * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %d sites x %d rows, utilization %.1f%%" \
  $cell_area $macro_area $sites $rows [expr {100 * ($cell_area + $macro_area) / $core_area}]]

layout_rows asap7sc7p5t $rows $sites $margin
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
layout_align_tracks

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_y1 - $core_y0}]

# macros, found by master and instance path
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect_count {names count what} {
  if {[llength $names] != $count} {
    error "floorplan: found [llength $names] $what, expected $count"
  }
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The router reaches a macro's M4 pins only along M4 tracks, so each macro is moved down (or up, at
# the core's lower edge) until its pins' centres lie on them.
proc place_at {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [lsort -integer [$tracks getGridY]] track_origin track_next
  set step [expr {$track_next - $track_origin}]
  set pin_center ""
  foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {$pin_center eq "" && [[$shape getTechLayer] getName] eq "M4"} {
          set pin_center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        }
      }
    }
  }
  set y_dbu [expr {round($y * $dbu)}]
  set off_track [expr {($y_dbu + $pin_center - $track_origin) % $step}]
  set y_dbu [expr {$y_dbu - $off_track}]
  if {$y_dbu < [[$block getCoreArea] yMin]} {
    incr y_dbu $step
  }
  place_macro -macro_name $name -location [list $x [expr {double($y_dbu) / $dbu}]] -orientation $orientation -exact
}

set window [find_macros fakeram7_128x64 u_window.*]
set fft [find_macros fakeram7_128x64 u_iddet.*]
set coefficients [find_macros fakeram7_64x256 *]
set candidates [find_macros fakeram7_256x34 *]
set cell_table [find_macros fakeram_256x64 $env(FLOOR_CELL_TABLE)]
set history [find_macros fakeram_256x64 $env(FLOOR_HISTORY)]
expect_count $window 8 "window banks"
expect_count $fft 2 "FFT memories"
expect_count $coefficients 1 "coefficient memories"
expect_count $candidates 1 "candidate memories"
expect_count $cell_table 1 "cell tables"
expect_count $history 8 "history banks"

# The kit's macros have their pins on the west edge in R0, so MY faces them east.
set halo $env(FLOOR_HALO)
set pin_gap [expr {$env(FLOOR_PIN_CHANNEL) + 2 * $halo}]
set back_gap [expr {2 * $halo}]
lassign [macro_size [lindex $window 0]] bank_width bank_height
lassign [macro_size [lindex $coefficients 0]] coef_width coef_height

# west third: two 2x2 blocks of window banks with the coefficient RAM between them, all facing
# the lanes; a strip at the west edge holds the ingest registers
set column_a [expr {$core_x0 + $env(FLOOR_WEST_STRIP)}]
set column_b [expr {$column_a + $bank_width + $pin_gap}]
set north_rows [list [expr {$core_y1 - $bank_height}] [expr {$core_y1 - 2 * $bank_height - $back_gap}]]
set south_rows [list [expr {$core_y0 + $bank_height + $back_gap}] $core_y0]
set coef_y [expr {$core_y0 + ($core_height - $coef_height) / 2}]
if {$coef_y + $coef_height + $back_gap > [lindex $north_rows 1] || $coef_y - $back_gap < [lindex $south_rows 0] + $bank_height} {
  error "floorplan: the core is too low for the west stack"
}
set slots {}
foreach y [concat $north_rows $south_rows] {
  lappend slots [list $column_a $y] [list $column_b $y]
}
foreach name $window slot $slots {
  place_at $name {*}$slot MY
}
place_at [lindex $coefficients 0] [expr {$column_b + $bank_width - $coef_width}] $coef_y MY

# east third: the tracker in three columns of three; the inner two face the vote channel
# between them, the outer one faces the report queue and the east pins
lassign [macro_size [lindex $cell_table 0]] track_width track_height
set outer_x [expr {$core_x1 - $env(FLOOR_EAST_STRIP) - $track_width}]
set inner_east_x [expr {$outer_x - $back_gap - $track_width}]
set inner_west_x [expr {$inner_east_x - $env(FLOOR_VOTE_CHANNEL) - $track_width}]
set track_rows [list [expr {$core_y1 - $track_height}] [expr {$core_y0 + ($core_height - $track_height) / 2}] $core_y0]
foreach name [lrange $history 0 2] y $track_rows {
  place_at $name $inner_west_x $y MY
}
foreach name [lrange $history 3 5] y $track_rows {
  place_at $name $inner_east_x $y R0
}
foreach name [list [lindex $history 6] [lindex $cell_table 0] [lindex $history 7]] y $track_rows {
  place_at $name $outer_x $y MY
}

# between the lanes and the tracker: FFT pair at the top and candidates at the bottom, backs to
# the tracker and pins facing the ID detector
set fft_x [expr {$inner_west_x - $back_gap - $bank_width}]
place_at [lindex $fft 0] $fft_x [expr {$core_y1 - $bank_height}] R0
place_at [lindex $fft 1] $fft_x [expr {$core_y1 - 2 * $bank_height - $back_gap}] R0
lassign [macro_size [lindex $candidates 0]] cand_width cand_height
place_at [lindex $candidates 0] [expr {$inner_west_x - $back_gap - $cand_width}] $core_y0 R0

# taps; rows within the halo of a macro are cut
tapcell -distance $env(FLOOR_TAP_DISTANCE) -tapcell_master $env(TAP_CELL) -endcap_master $env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# routing layers: signals stay on M1 to M7, M8 and M9 carry power only
set_routing_layers -signal $env(FLOOR_SIGNAL_LAYERS)

# ports on their edges
place_ports_on_edges 1

# power grid
source flow/power_grid.tcl

write_checkpoint_files floorplan
report_design_area
