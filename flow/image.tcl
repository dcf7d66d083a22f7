read_db [file normalize build/$::env(LEVEL)/3_place.odb]

# placed cells without the supply grid, which would hide them
set options {}
foreach control {Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options [file normalize build/$::env(LEVEL)/place.png]
