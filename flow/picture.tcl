# Small picture of a stage's layout, without the power grid
foreach lef [list $env(TECH_LEF) {*}$env(CELL_LEFS) {*}$env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(PICTURE_DEF)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_FILE)
