source flow/open.tcl
read_verilog build/$level/1_synth.v
link_design $::env(DESIGN_NAME)
source flow/scan_swap.tcl
read_sdc constraints/${level}_flow.sdc

# measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# square core at the target utilization
# Taps stand 25 um apart in every row, with one at each row end, and are counted like cells.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set taps [expr {($side / $row_height) * (ceil($side / 25.0) + 2)}]
set side [expr {sqrt(($cell_area + $macro_area + $taps * $tap_area) / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
puts [format "core sizing: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area [expr {$taps * $tap_area}] $core_width $core_height]

# outline
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(MAKE_TRACKS)

write_db build/$level/2_1_floorplan.odb
