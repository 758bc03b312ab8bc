# Port registers of the west and east edges: each register's clock arrival and its distance from the
# nearest of its pins. Sourced by stage_timing.tcl with the design, the mode and the corner loaded;
# writes $out.ports.tsv for flow/check_port_clocks.py.
set side [expr {$corner eq "fast" ? "min" : "max"}]

set pin_places [dict create]
foreach port [get_ports $env(PLACE_PORT_REGISTER_PORTS)] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
      dict lappend pin_places [get_full_name $cell] $place
    }
  }
}

set table [open $out.ports.tsv w]
puts $table "mode\tcorner\tclock\tperiod_ps\tregister\tarrival_ps\tdistance_um"
dict for {name places} $pin_places {
  lassign [[sta::sta_to_db_inst [get_cells $name]] getLocation] x y
  set distance ""
  foreach place $places {
    set length [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / 1000.0}]
    if {$distance eq "" || $length < $distance} {
      set distance $length
    }
  }
  set clock_pin [get_pins $name/CLK]
  set clocks [get_property $clock_pin clocks]
  if {![llength $clocks]} {
    puts $table [format "%s\t%s\tNA\tNA\t%s\tNA\t%.1f" $mode $corner $name $distance]
  }
  foreach clock $clocks {
    puts $table [format "%s\t%s\t%s\t%.1f\t%s\t%.1f\t%.1f" $mode $corner [get_full_name $clock] \
      [get_property $clock period] $name [get_property $clock_pin arrival_${side}_rise] $distance]
  }
}
close $table
