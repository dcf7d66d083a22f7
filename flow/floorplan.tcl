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

# core at the outline fixed at RTL freeze
# The core was sized square at the target utilization from the measured cells, taps and macros, and the
# outline is now held, so a later netlist only moves the utilization, which is reported here.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
lassign $::env(CORE_SIZE) core_width core_height
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set taps [expr {($core_height / $row_height) * (ceil($core_width / 25.0) + 2)}]
puts [format "core: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.3f x %.3f um, utilization %.2f%% (target %s%%)" \
  $cell_area $macro_area [expr {$taps * $tap_area}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}] $::env(CORE_UTILIZATION)]

# outline
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(MAKE_TRACKS)

write_db build/$level/2_1_floorplan.odb
