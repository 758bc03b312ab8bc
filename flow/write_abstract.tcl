# LEF abstract of the routed block
read_db $env(HANDOFF_DB)
set lef $env(HANDOFF_LEF)
write_abstract_lef -bloat_occupied_layers $lef.raw

# The writer blocks every layer in use over the whole outline, the supply straps' layer and the
# threshold implants included. Keep the blockage on the routing layers under the supply layer, where
# the signal wiring and the lower straps lie, so that VDD and VSS stand on the supply layer as
# pins alone and the top level can land its bumps on them.
set supply_layer [[ord::get_db_tech] findLayer $env(HANDOFF_SUPPLY_LAYER)]
set blocked {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$supply_layer getRoutingLevel]} {
    lappend blocked [$layer getName]
  }
}

set source [open $lef.raw r]
set target [open $lef.new w]
set in_blockage 0
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_blockage 1
  } elseif {$in_blockage && [regexp {^\s*END\s*$} $line]} {
    set in_blockage 0
    set keep 1
  } elseif {$in_blockage && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set keep [expr {$name in $blocked}]
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target
file delete $lef.raw
file rename -force $lef.new $lef
puts "abstract: blockages on $blocked, supply pins on $env(HANDOFF_SUPPLY_LAYER)"
