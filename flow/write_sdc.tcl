# One mode's constraints with every value written out, so that they read without this project's files
source flow/handoff_common.tcl
read_corner_views
read_def $env(HANDOFF_DEF)
read_corner_parasitics

# The port budgets count from the registers' mean clock arrival. With every corner loaded, the
# reference register is the one nearest that mean at all of them.
set ::clock_tree_built 1
read_sdc constraints/$env(HANDOFF_MODE).sdc
set_propagated_clock [all_clocks]
write_slack_summary $env(HANDOFF_SUMMARY)
write_sdc -no_timestamp $env(HANDOFF_SDC).new

# The writer gives every number in the session's units without naming them. Naming them makes a
# reader whose first library has other units get a warning instead of a silent misreading. Each
# corner holds its own copy of the SRAMs' single view, so their derates come out once a corner, and
# the repeated commands are dropped.
set delivered [open $env(HANDOFF_SDC) w]
puts $delivered "set_units -time [sta::unit_scale_abbreviation time][sta::unit_suffix time]\
  -capacitance [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
set written {}
foreach command [sdc_commands $env(HANDOFF_SDC).new] {
  if {[string match "#*" $command] || ![dict exists $written $command]} {
    puts -nonewline $delivered $command
    dict set written $command 1
  }
}
close $delivered
file delete $env(HANDOFF_SDC).new
