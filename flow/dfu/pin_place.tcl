source flow/open.tcl
read_db build/$level/2_2_macro_place.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

proc ordered_ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      if {$name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# a group of pins centred on a span of an edge, every second track of the layer unless a wider spacing
# (in tracks) is given
proc place_group {names edge layer offset pitch low high {tracks 2}} {
  global die_right die_top placed
  set step [expr {$tracks * $pitch}]
  set span [expr {[llength $names] * $step}]
  if {$span > $high - $low} {
    error "[llength $names] pins need $span um of a [expr {$high - $low}] um span on $layer"
  }
  set track [expr {round((($low + $high - $span) / 2 - $offset) / $pitch)}]
  set position [expr {$offset + $track * $pitch}]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size [list 0.4 $width] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list $die_right $position] -pin_size [list 0.4 $width] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size [list $width 0.4] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer $layer -location [list $position $die_top] -pin_size [list $width 0.4] -force_to_die_boundary
      }
    }
    lappend placed $name
    set position [expr {$position + $step}]
  }
}

proc span {name axis} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  if {$axis eq "y"} {
    return [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}

# spine between the west lanes' pin edges and the east lanes'
set spine [list [lindex [span u_lane0 x] 1] [lindex [span u_lane2 x] 0]]
set apb_region [list [lindex [span u_lane3 y] 1] [lindex [span u_lane2 y] 0]]
set placed {}

# west edge: streams
# The reference and fill inputs cross lanes 0 and 1 on M6 to reach the spine, so they enter on M6 at those
# lanes' heights. The fused-point and visibility streams leave the fusion partition's west edge for the
# die edge beside it on M4.
# The fill port's 310 pins stand every sixth M6 track (0.384 um), over 119 um of lane 1's 161 um: at
# every second track (41 um) they asked for about half of the M6 tracks in their band, where the top's
# grid pads over the lane and the tracks held back for the router leave about two thirds, and the global
# route sent most of them round lane 1 through the margins (dfu-15, seventh placement).
place_group [ordered_ports {ref_tvalid ref_tready ref_tlast ref_tuser* ref_tdata*}] west M6 0.016 0.064 {*}[span u_lane0 y]
place_group [ordered_ports {fill_tvalid fill_tready fill_tlast fill_tdest* fill_tuser* fill_tdata*}] west M6 0.016 0.064 {*}[span u_lane1 y] 6
place_group [ordered_ports {fused_tvalid fused_tready fused_tlast fused_tdata* vis_tvalid vis_tready vis_tlast vis_tuser* vis_tdata*}] west M4 0.012 0.048 {*}[span u_fusion y]

# east edge: APB beside its region
place_group [ordered_ports {clk_apb rst_apb_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr apb_paddr* apb_pwdata* apb_prdata*}] east M4 0.012 0.048 {*}$apb_region

# south and north edges: the NoC link on M7 through the spine
place_group [ordered_ports {noc_s_valid noc_s_credit noc_s_data*}] south M7 0.016 0.064 {*}$spine
place_group [ordered_ports {noc_n_valid noc_n_credit noc_n_data*}] north M7 0.016 0.064 {*}$spine

# south edge: core and NoC clocks and resets, and scan, on M5 under the spine
place_group [ordered_ports {clk_core rst_core_n clk_noc scan_en test_mode scan_in* scan_out*}] south M5 0.012 0.048 {*}$spine

if {[llength $placed] != [llength [get_ports *]]} {
  error "the pin plan places [llength $placed] of [llength [get_ports *]] ports"
}

write_db build/$level/2_3_pin_place.odb
