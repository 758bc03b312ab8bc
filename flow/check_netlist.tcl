# The netlist for LVS, linked by the layout reader and held to the routed layout's cells and supplies
source flow/handoff_common.tcl
foreach lef [list $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $env(HANDOFF_NETLIST)
link_design $env(DESIGN)
set block [ord::get_db_block]

# cells of each master in the routed layout
set definition [open $env(HANDOFF_DEF) r]
set placed {}
set in_components 0
while {[gets $definition line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    dict incr placed $master
  }
}
close $definition

set listed {}
set unpowered 0
foreach inst [$block getInsts] {
  dict incr listed [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}

set faults {}
foreach master [lsort -unique [concat [dict keys $placed] [dict keys $listed]]] {
  set in_layout [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}]
  set in_netlist [expr {[dict exists $listed $master] ? [dict get $listed $master] : 0}]
  if {$in_layout != $in_netlist} {
    lappend faults "$master: $in_layout in the layout, $in_netlist in the netlist"
  }
}
if {$unpowered} {
  lappend faults "$unpowered supply pins unconnected"
}

set physical 0
foreach {master count} $listed {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical $count
  }
}
report_faults check_netlist $faults "the netlist"
puts "check_netlist: [llength [$block getInsts]] cells of [dict size $listed] masters as placed, $physical of them taps and fill"
