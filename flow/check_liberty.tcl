# The timing models read back by the timer, one corner each, around a small top that holds the block
source flow/handoff_common.tcl
set design $env(DESIGN)
read_lef $env(TECH_LEF)
read_lef $env(HANDOFF_LEF)
lassign [netlist_ports $env(HANDOFF_NETLIST)] declarations bits
set faults {}

# every port bit in its direction
set corners $env(HANDOFF_LIBERTY_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set library $env(HANDOFF_LIBERTY_PREFIX)_$corner
  set messages [capture_messages {read_liberty -corner $corner $env(HANDOFF_DIR)/$library.lib}]
  puts -nonewline $messages
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    lappend faults "$library.lib does not read cleanly ($line)"
  }
  dict for {name direction} $bits {
    set port [get_lib_pins -quiet $library/$design/$name]
    if {$port eq ""} {
      lappend faults "$library has no port $name"
    } elseif {[get_property $port direction] ne $direction} {
      lappend faults "$library gives $name as [get_property $port direction]"
    }
  }
}

# the top: the netlist's ports, wired straight to the block
set ports [lmap declaration $declarations {lindex $declaration end}]
set ports [lmap port $ports {string trimright $port ";"}]
set top_file $env(HANDOFF_WORK)/${design}_top.v
set top [open $top_file w]
puts $top "module ${design}_top ([join $ports {, }]);"
foreach declaration $declarations {
  puts $top "  $declaration"
}
puts $top "  $design u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
puts $top "endmodule"
close $top
set messages [capture_messages {
  read_verilog $top_file
  link_design ${design}_top
}]
puts -nonewline $messages
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  lappend faults "the top does not link cleanly ($line)"
}

# Paths through the model at every corner. Any period serves, since only the arcs are read.
set clocks {}
foreach port [get_ports *] {
  set lib_port [get_lib_pins -quiet $env(HANDOFF_LIBERTY_PREFIX)_[lindex $corners 0]/$design/[get_name $port]]
  if {$lib_port ne "" && [get_property $lib_port is_clock]} {
    create_clock -name [get_name $port] -period 1000 $port
    lappend clocks [get_name $port]
  }
}
set_input_delay 0 -clock [lindex $clocks 0] [all_inputs -no_clocks]
set_output_delay 0 -clock [lindex $clocks 0] [all_outputs]
puts "check_liberty: clocks $clocks"
foreach corner $corners {
  set arcs [llength [[get_lib_cells $env(HANDOFF_LIBERTY_PREFIX)_$corner/$design] timing_arc_sets]]
  puts "check_liberty: $arcs arc sets in the $corner model"
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    if {$slack > 1e20} {
      lappend faults "no $side path through the model at the $corner corner"
    }
  }
  report_checks -corner $corner -path_delay min_max
}

report_faults check_liberty $faults "the timing models"
puts "check_liberty: [dict size $bits] port bits in [llength $corners] timing models, with paths through each"
