# Small picture of a stage's layout: signals without the power grid, or with PICTURE_GRID the grid
# below M9 without the signals
foreach lef [list $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
if {[info exists env(PICTURE_GRID)] && $env(PICTURE_GRID) ne ""} {
  save_image -resolution 0.25 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Layers/M9 false} $env(PICTURE_FILE)
} else {
  save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_FILE)
}
