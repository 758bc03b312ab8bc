# The abstract read back by the timer and held to the routed layout and the final netlist
source flow/handoff_common.tcl
set design $env(DESIGN)
read_lef $env(TECH_LEF)
read_lef $env(HANDOFF_LEF)
set tech [ord::get_db_tech]
set supply_layer [$tech findLayer $env(HANDOFF_SUPPLY_LAYER)]
set faults {}
set bits [lindex [netlist_ports $env(HANDOFF_NETLIST)] 1]

# outline
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check_abstract: the abstract has no macro $design"
}
set definition [open $env(HANDOFF_DEF) r]
while {[gets $definition line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    break
  }
}
close $definition
set micron [$tech getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
if {[$master getType] ne "BLOCK"} {
  lappend faults "$design is of class [$master getType], not BLOCK"
}
if {abs($width - ($x1 - $x0) / double($def_units)) > 0.001 || abs($height - ($y1 - $y0) / double($def_units)) > 0.001} {
  lappend faults "outline $width x $height um differs from the layout's die"
}

# Signal pins: one for each port bit, in its direction, on the edge it faces and on a layer that
# runs across that edge.
set signal_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  if {![dict exists $bits $name]} {
    lappend faults "pin $name is no port of the netlist"
    continue
  }
  if {[string tolower [$mterm getIoType]] ne [dict get $bits $name]} {
    lappend faults "pin $name is [$mterm getIoType], the netlist has [dict get $bits $name]"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      set direction [$layer getDirection]
      if {[$box xMin] <= 0 || [$box xMax] >= [$master getWidth]} {
        set across HORIZONTAL
      } elseif {[$box yMin] <= 0 || [$box yMax] >= [$master getHeight]} {
        set across VERTICAL
      } else {
        lappend faults "pin $name has a shape off the edge"
        continue
      }
      if {$direction ne $across} {
        lappend faults "pin $name lies on [$layer getName], which does not run across its edge"
      }
    }
  }
  if {!$shapes} {
    lappend faults "pin $name has no shape"
  }
}
if {$signal_pins != [dict size $bits]} {
  lappend faults "$signal_pins signal pins for [dict size $bits] port bits"
}

# supplies as pins on the supply layer
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend faults "no $type pin $net"
    continue
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $supply_layer} {
        lappend faults "$net has a shape on [[$box getTechLayer] getName]"
      }
      incr straps
    }
  }
  puts "check_abstract: $net on $straps straps of [$supply_layer getName]"
}

# blockages over the whole outline on every routing layer under the supply layer, and nowhere else
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= [$supply_layer getRoutingLevel]} {
    lappend faults "blockage on [$layer getName]"
  }
  if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
    lappend blocked [$layer getName]
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$supply_layer getRoutingLevel]
      && [$layer getName] ni $blocked} {
    lappend faults "[$layer getName] is not blocked over the outline"
  }
}

report_faults check_abstract $faults "the abstract"
puts "check_abstract: [dict size $bits] port bits as pins on their edges, supplies on [$supply_layer getName], blockages on $blocked"
