# Timing model of the block in one mode, in a session that loads one corner alone
set corner $env(HANDOFF_CORNER)
set library $env(DESIGN)_$env(HANDOFF_MODE)_$corner
source flow/handoff_common.tcl

foreach lef [list $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $env(HANDOFF_DEF)
read_spef $env(HANDOFF_DIR)/$env(DESIGN)_$corner.spef

# The mode's delivered SDC without its driving cells. The model would count the driver of the clock
# port into every arc, and the top level times the block with its own drivers.
set undriven [open $env(HANDOFF_WORK)/$library.sdc w]
foreach command [sdc_commands $env(HANDOFF_SDC)] {
  if {[lindex [split [string trim $command]] 0] ne "set_driving_cell"} {
    puts -nonewline $undriven $command
  }
}
close $undriven
read_sdc $env(HANDOFF_WORK)/$library.sdc

write_timing_model -library_name $library -cell_name $env(DESIGN) $env(HANDOFF_LIBERTY).new

# The SRAMs have a typical view only, so the note travels with the model.
set note "Kazanlak-SFTD, mode $env(HANDOFF_MODE), $corner corner, from the routed layout with extracted\
  parasitics. Paths through the SRAMs rest on the kit's typical-only fakeram views (derated by 10%)\
  and are estimates."
set model [open $env(HANDOFF_LIBERTY).new r]
set text [read $model]
close $model
if {![regsub {comment\s*:\s*"[^"]*"\s*;} $text "comment : \"$note\";" text]} {
  error "write_liberty: no comment attribute in the written model"
}
set model [open $env(HANDOFF_LIBERTY) w]
puts -nonewline $model $text
close $model
file delete $env(HANDOFF_LIBERTY).new
