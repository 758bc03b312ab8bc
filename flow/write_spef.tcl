# Parasitics of the routed block, one SPEF for each corner of the hand-off

source $env(LAYOUT_HOOKS)

# The database is read without the kit's LEFs ahead of it. With them, the extraction gave the vias
# no resistance and the nets about 40% of the resistance found here.
read_db $env(HANDOFF_DB)

# The kit's extraction rules hold a single RC model, so every corner gets the same extraction.
layout_extract $env(PLATFORM_DIR)/rcx_patterns.rules spef
foreach corner $env(HANDOFF_SPEF_CORNERS) {
  write_spef $env(HANDOFF_DIR)/$env(DESIGN)_$corner.spef
}
