# Static drop of one rail on a layout, for sizing the power grid before it is built and routed.
# The cells draw the power that a sign-off power run gave them (instances.tsv, with the specification's
# memory power added), and the rail is fed only at the bump points. Layers named in IR_SHORT get a
# negligible resistance, so that comparing runs splits the drop by layer. With IR_GRID set, the grid of
# the layout is replaced by the one that script builds.
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(IR_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set net_name $env(IR_NET)

# kit sheet resistances (ohm per square) and via resistances (ohm per cut); M8 and M9 take M7's figure
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
foreach layer $env(IR_SHORT) {
  dict set ohms $layer 1e-6
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# new grid in place of the layout's own, with its pins; signal wires removed so that they do not cut it
if {[info exists env(IR_GRID)] && $env(IR_GRID) ne ""} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
          odb::dbBPin_destroy $pin
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $env(IR_GRID)
  write_def $env(IR_OUT).def
  exec python3 flow/power_sources.py $env(IR_OUT).def $env(IR_OUT).sources.toml
  set env(IR_SOURCES) $env(IR_OUT).sources.toml
}

# supply voltages of the typical corner
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0.7
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# instance power from the sign-off power run, memories with their stated power on top
set macro_mw [dict create {*}$env(IR_MACRO_MW)]
set watts_of [dict create]
set power [open $env(IR_POWER)]
gets $power
while {[gets $power line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage watts
  if {[dict exists $macro_mw $cell]} {
    set watts [expr {$watts + [dict get $macro_mw $cell] * 1e-3}]
  }
  dict set watts_of $name $watts
}
close $power

# the layout escapes brackets and dollars in names, the power file does not
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts_of $name]} {
    error "ir_study: no power for instance $name"
  }
  set watts [dict get $watts_of $name]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
puts [format "ir_study: %.1f mW on %s" [expr {$total * 1e3}] $net_name]

# the rail's own pins become plain wires, and the bump points its only pins
set net [$block findNet $net_name]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ${net_name}_bumps]
}
set pin [odb::dbBPin_create $port]
set half [expr {round(0.8 * $dbu)}]
set points 0
set sources [open $env(IR_SOURCES)]
while {[gets $sources line] >= 0} {
  if {![string match "$net_name = *" $line]} {
    continue
  }
  foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $line] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
    incr points
  }
}
close $sources
if {$points == 0} {
  error "ir_study: no feed point of $net_name in $env(IR_SOURCES)"
}
$pin setPlacementStatus FIRM
puts "ir_study: $points feed points"

analyze_power_grid -net $net_name -voltage_file $env(IR_OUT).voltage.csv
