# A mode's delivered SDC, read on the final netlist with the delivered parasitics. Every object must
# match, and the block must time as it did under the project's own constraints.
source flow/handoff_common.tcl
read_corner_views
read_verilog $env(HANDOFF_NETLIST)
link_design $env(DESIGN)

# Every driver with a load needs parasitics. Unused adder outputs drive no wire and get none.
set messages [capture_messages {
  read_corner_parasitics
  report_parasitic_annotation -report_unannotated
}]
puts [join [lsearch -all -inline -regexp [split $messages "\n"] {^(Found|\[)}] "\n"]
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  error "check_sdc: the parasitics do not read cleanly ($line)"
}
set missing 0
foreach line [split $messages "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins $name]
  set net [$driver net]
  if {$net eq "NULL"} {
    continue
  }
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[$pins next] ne $driver} {
      puts "check_sdc: $name drives a load without parasitics"
      incr missing
      break
    }
  }
  $pins finish
}
if {$missing} {
  error "check_sdc: $missing loaded drivers have no parasitics"
}

set messages [capture_messages {read_sdc $env(HANDOFF_SDC)}]
puts -nonewline $messages
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  error "check_sdc: [file tail $env(HANDOFF_SDC)] does not read cleanly ($line)"
}
puts "check_sdc: [file tail $env(HANDOFF_SDC)] read with no unmatched object"

# slack against the session that wrote the SDC
set summary $env(HANDOFF_WORK)/[file rootname [file tail $env(HANDOFF_SDC)]].check.slack
write_slack_summary $summary
proc read_summary {path} {
  set lines {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    set fields [split $line " "]
    set key [join [lrange $fields 0 end-2] " "]
    dict set lines $key [lrange $fields end-1 end]
  }
  close $file
  return $lines
}
set reference [read_summary $env(HANDOFF_REFERENCE)]
set checked [read_summary $summary]
set differences {}
dict for {key values} $reference {
  if {![dict exists $checked $key]} {
    lappend differences "$key: missing"
    continue
  }
  foreach expected $values found [dict get $checked $key] {
    if {$expected ne $found && !([string is double -strict $expected] && [string is double -strict $found]
        && abs($expected - $found) <= 0.01)} {
      lappend differences "$key: $values against [dict get $checked $key]"
      break
    }
  }
}
foreach key [dict keys $checked] {
  if {![dict exists $reference $key]} {
    lappend differences "$key: not in the reference"
  }
}
puts "check_sdc: [dict size $reference] slack lines compared, [llength $differences] differ"
foreach line [lrange $differences 0 19] {
  puts "  $line"
}
if {[llength $differences]} {
  error "check_sdc: [file tail $env(HANDOFF_SDC)] times the block differently from constraints/$env(HANDOFF_MODE).sdc"
}
