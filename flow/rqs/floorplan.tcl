# Slice floorplan: two bank columns on the west side, queue logic along the pin edge

set db_block [ord::get_db_block]
set banks [instances_of $bank_master]
if {[llength $banks] != 4} {
  error "expected 4 $bank_master banks, found [llength $banks]"
}
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank_master_db getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master_db getHeight]]

# outline
# The height is two banks and the row gap, in whole rows on the M4 and M6 track grid
# (2.16 um). The width comes from the area at the utilization target, unless the level
# holds it (frozen_width).
set height_step 2.16
set core_height [expr {ceil((2 * $bank_height + $bank_row_gap) / $height_step) * $height_step}]
set macro_area [expr {4 * $bank_width * $bank_height}]
set netlist_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set netlist_area [expr {$netlist_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set cell_area [expr {[info exists ::env(FLOW_CELL_AREA_$block)] ? $::env(FLOW_CELL_AREA_$block) : $netlist_area * $area_growth}]
set rows [expr {round($core_height / $row_height)}]
set tap_area [expr {0.108 * $row_height}]
set width_step 0.432
set core_width [expr {($macro_area + $cell_area + 4 * $rows * $tap_area) / ($utilization_target * $core_height - $rows * $tap_area / 25.0)}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
if {[info exists frozen_width]} {
  set core_width $frozen_width
}
puts [format "netlist cell area %.1f um2, planned %.1f um2, core %.3f x %.3f um" $netlist_area $cell_area $core_width $core_height]

# The rows stop one row short of the north and south edges, so that the outer rails get
# their vias inside the die. The banks still sit flush with those edges.
initialize_floorplan -site $site -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 $row_height $core_width [expr {$core_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# banks
# Banks 0 and 2 are mirrored so that their pins face the channel, and banks 1 and 3 face
# it from the other side. Both pairs sit flush with the north and south edges.
set channel_east [expr {round(($bank_width + $bank_channel) / $site_width) * $site_width}]
set north_y [expr {$core_height - $bank_height}]
set bank_places [list \
  [list 0 $north_y MY] [list $channel_east $north_y R0] \
  [list 0 0 MY] [list $channel_east 0 R0]]
foreach bank $banks place $bank_places {
  place_fixed $bank {*}$place
}

# channel density
set channel_west [expr {$bank_width + [lindex $macro_halo 0]}]
set channel_east_edge [expr {$channel_east - [lindex $macro_halo 0]}]
create_blockage -region [list $channel_west 0 $channel_east_edge $core_height] -max_density $channel_max_density

# pin edge density
create_blockage -region [list [expr {$core_width - $pin_edge_depth}] 0 $core_width $core_height] \
  -max_density $pin_edge_max_density

# reserved M6 bands
set m6 [[ord::get_db_tech] findLayer M6]
foreach band [band_intervals] {
  lassign $band low high
  odb::dbObstruction_create $db_block $m6 0 [ord::microns_to_dbu $low] [ord::microns_to_dbu $core_width] [ord::microns_to_dbu $high]
}

# pins
# All pins sit on the east edge, north to south in the order of the data flow. M6 pins stay
# clear of the reserved bands and of the M6 supply straps.
source flow/lib/pins.tcl
set groups {fill_ cons_req_ cons_rsp_ refill_ db_ inv_done rr_}
set ports {}
foreach prefix $groups {
  lappend ports {*}[ports_with_prefix $prefix]
}
lappend ports core_clk ring_clk core_rst_n ring_rst_n
lappend ports {*}[ports_with_prefix scan_]
set all_ports [ports_with_prefix ""]
if {[llength $ports] != [llength $all_ports] || [llength [lsort -unique $ports]] != [llength $ports]} {
  error "pin groups cover [llength $ports] of [llength $all_ports] ports"
}
set m6_blocked [concat [widen [band_intervals] 0.1] [widen [strap_intervals] 0.1]]
place_edge_pins right $ports $pin_layers [expr {$core_height - 1.0}] 1.0 [dict create M6 $m6_blocked]
