read_db [file normalize build/dfu/3_place.odb]

# placed top without the supply grid, which would hide the cells
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options [file normalize build/dfu/place.png]
