# Procedures common to the scripts that write and check the hand-off views

# The messages of a command, captured so that a check can read them. with_output_to_variable runs
# its body inside a procedure and drops the errors there, so it does not serve.
proc capture_messages {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error "$result\n$messages"
  }
  return $messages
}

# kit views at every corner of the hand-off, then the block's parasitics for each
proc read_corner_views {} {
  foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
  }
  define_corners {*}$::env(HANDOFF_SPEF_CORNERS)
  foreach corner $::env(HANDOFF_SPEF_CORNERS) {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_corner_parasitics {} {
  foreach corner $::env(HANDOFF_SPEF_CORNERS) {
    read_spef -corner $corner $::env(HANDOFF_DIR)/$::env(DESIGN)_$corner.spef
  }
}

# Worst and total negative slack at each corner, then the worst setup and hold slack of every
# endpoint. Two constraint sets that give the same summary time the block alike.
proc write_slack_summary {path} {
  set summary [open $path w]
  foreach corner [sta::scenes] {
    foreach side {max min} {
      puts $summary [format "corner %s %s %.3f %.3f" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
    }
  }
  set lines {}
  foreach pin [sta::endpoints] {
    lappend lines [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  foreach line [lsort -index 0 $lines] {
    puts $summary "endpoint [join $line]"
  }
  close $summary
}

# the commands of an SDC file, each with its continuation lines
proc sdc_commands {path} {
  set file [open $path r]
  set commands {}
  set command ""
  while {[gets $file line] >= 0} {
    append command $line "\n"
    if {[info complete $command] && ![string match {*\\} $line]} {
      lappend commands $command
      set command ""
    }
  }
  close $file
  return $commands
}

# The port declarations of a netlist's top module, and the direction of each port bit
proc netlist_ports {path} {
  set netlist [open $path r]
  set declarations {}
  set bits {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction range high low name]} {
      lappend declarations [string trim $line]
      if {$range eq ""} {
        dict set bits $name $direction
      } else {
        for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
          dict set bits "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  close $netlist
  return [list $declarations $bits]
}

# each fault on a line of its own, then an error if there was any
proc report_faults {check faults what} {
  foreach fault $faults {
    puts "$check: $fault"
  }
  if {[llength $faults]} {
    error "$check: [llength $faults] faults in $what"
  }
}
