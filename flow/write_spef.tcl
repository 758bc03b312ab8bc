# Parasitics of the routed block, one SPEF for each corner of the hand-off, extracted as the flow's
# routed timing extracts them
foreach lef [list $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)] {
  read_lef $lef
}

# the kit's wire and via values are given in the libraries' units
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $env(HANDOFF_DEF)

# The kit's LEF gives the vias no resistance, and setRC.tcl does. Its extraction rules hold a single
# RC model, so every corner gets the same extraction.
source $env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
# one file a hand-off corner (HANDOFF_SPEF_CORNERS), or files of given names (HANDOFF_SPEF_NAMES)
if {[info exists env(HANDOFF_SPEF_NAMES)]} {
  foreach name $env(HANDOFF_SPEF_NAMES) {
    write_spef $env(HANDOFF_DIR)/$name.spef
  }
} else {
  foreach corner $env(HANDOFF_SPEF_CORNERS) {
    write_spef $env(HANDOFF_DIR)/$env(DESIGN)_$corner.spef
  }
}
