# Kit views and wire values shared by the layout stages

source $::env(LAYOUT_HOOKS)

foreach lef [list $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)] {
  read_lef $lef
}

# The slow corner alone up to placement. From the clock tree on, a stage sets ::flow_corners so that
# hold is also repaired at the fast corner; the macros have one view, which serves both.
if {[info exists ::flow_corners]} {
  define_corners slow fast
  foreach lib $env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# The layout leaves scan_en free, which the functional constraints hold low, so that its tree is
# built and the shift paths are timed and repaired along with the functional ones.
proc load_checkpoint {path} {
  read_db $path
  read_sdc $::env(FLOW_SDC)
  unset_case_analysis [get_ports scan_en]
  set_wire_values
}

# The kit leaves M8 and M9 without resistance, which the drop analysis refuses; take the
# extraction rules' values.
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc write_checkpoint_files {stage} {
  set out $::env(FLOW_OUT_DIR)
  write_db $out/$stage.odb
  write_def $out/$stage.def
}

# west: samples and frame reference; east: forwarded samples and reports; north: APB, JTAG,
# clocks and resets; south: scan. The first call, in the floorplan, also forms the pin groups, which
# the database keeps for the later calls.
proc place_ports_on_edges {{first 0}} {
  foreach {edge patterns} {
    left {smp_in_* frame_ref}
    right {fwd_* rpt_*}
    top {apb_* jtag_* clk pclk tck rst_n presetn trst_n}
    bottom {scan_*}
  } {
    set names [lmap port [get_ports $patterns] {get_name $port}]
    set_io_pin_constraint -pin_names $names -region $edge:*
  }

  # Each bus keeps its pins together, so that its registers, which stand beside the pins, stay
  # together too and a shared valid or ready reaches them over a short net.
  set groups {}
  if {$first} {
    foreach bus {smp_in_* {fwd_valid fwd_data*} rpt_*} {
      lappend groups -group_pins [lmap port [get_ports $bus] {get_name $port}]
    }
  }
  place_pins -hor_layers M4 -ver_layers M5 {*}$groups
}
