# SRAM clock pins after routing: each pin's slew and clock arrival, and the clock arrivals of the
# registers of the same clock that launch its chip enable, write enable, address and data. A pin that the
# timer reaches with no clock in this mode gets NA. Sourced by stage_timing.tcl
# with the design, the mode and the corner loaded; writes $out.macros.tsv.
set side [expr {$corner eq "fast" ? "min" : "max"}]

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set table [open $out.macros.tsv w]
puts $table "mode\tcorner\tmacro\tslew_ps\tarrival_ps\tregisters\tregister_min_ps\tregister_max_ps"
foreach macro [get_cells -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $macro]
  set clock_pin [get_pins $name/clk]
  set arrival [get_property $clock_pin arrival_${side}_rise]
  set slew [get_property $clock_pin slew_max]
  set clocks {}
  foreach clock [get_property $clock_pin clocks] {
    lappend clocks [get_full_name $clock]
  }

  # launching registers
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs $clock_pin]
  set registers 0
  set first ""
  set last ""
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set register_clock [get_pins -quiet [get_full_name $cell]/CLK]
    if {$register_clock eq ""} {
      continue
    }
    set same 0
    foreach clock [get_property $register_clock clocks] {
      if {[get_full_name $clock] in $clocks} {
        set same 1
      }
    }
    if {!$same} {
      continue
    }
    set launch [get_property $register_clock arrival_${side}_rise]
    if {![finite $launch]} {
      continue
    }
    incr registers
    if {$first eq "" || $launch < $first} {
      set first $launch
    }
    if {$last eq "" || $launch > $last} {
      set last $launch
    }
  }
  if {![llength $clocks] || ![finite $arrival]} {
    puts $table [format "%s\t%s\t%s\t%.1f\tNA\t0\tNA\tNA" $mode $corner $name $slew]
  } elseif {$registers == 0} {
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t0\tNA\tNA" $mode $corner $name $slew $arrival]
  } else {
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%d\t%.1f\t%.1f" $mode $corner $name $slew $arrival $registers \
      $first $last]
  }
}
close $table
