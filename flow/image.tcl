set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set database [dict get {place 3_place.odb final closure/6_final.odb} $stage]
read_db [file normalize build/$::env(LEVEL)/$database]

# placed cells and signal wires without the supply grid, which would hide them
set options {}
foreach control {Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
if {$stage eq "place"} {
  lappend options -display_option [list Layers/M5 false]
}
save_image -width 560 {*}$options [file normalize build/$::env(LEVEL)/$stage.png]
