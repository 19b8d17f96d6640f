# Top floorplan: XTA across the north end, two slices on each side of the spine below it

set db_block [ord::get_db_block]
set slices [instances_of rqs]
set xta_inst [lindex [instances_of xta] 0]
if {[llength $slices] != 4 || $xta_inst eq ""} {
  error "expected four rqs instances and one xta instance"
}
lassign [master_size [lindex $slices 0]] slice_width slice_height
lassign [master_size $xta_inst] xta_width xta_height

# outline
# Slice origins step on 0.192 um in y, so that their M4 and M6 pins land on the top's
# tracks, and XTA's origin steps on 0.144 um in x for its M3 and M5 pins.
set y_step 0.192
set x_step 0.144
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set channel [snap $channel_width $y_step]
set south_y [snap $south_strip $y_step]
set north_y [expr {$south_y + $slice_height + $channel}]
set xta_y [expr {$north_y + $slice_height + $channel}]
set die_height [expr {ceil(($xta_y + $xta_height + $north_margin) / 2.16) * 2.16}]
set xta_x [snap $edge_margin $x_step]
set die_width [snap [expr {2 * $xta_x + $xta_width}] $site_width]
set row_width [expr {2 * $slice_width + $spine_width}]
set west_x [snap [expr {$xta_x + ($xta_width - $row_width) / 2}] $site_width]
set east_x [expr {$west_x + $slice_width + $spine_width}]
set spine_centre [expr {$west_x + $slice_width + $spine_width / 2}]
puts [format "die %.3f x %.3f um, spine centre at x = %.3f um" $die_width $die_height $spine_centre]

# The rows stop two rows short of the north and south edges. With one row, as in the
# partitions, the outermost rails ran under the ports' pins, the grid dropped the stacked vias
# there, and the north rail, fed from its west end alone, dropped 57 mV (8.1%) at the east end.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 [expr {2 * $row_height}] $die_width [expr {$die_height - 2 * $row_height}]]
source $platform/openRoad/make_tracks.tcl

# partitions
# The east slices are mirrored, so every slice has its pins on the spine.
place_fixed [lindex $slices 0] $west_x $north_y R0
place_fixed [lindex $slices 1] $east_x $north_y MY
place_fixed [lindex $slices 2] $west_x $south_y R0
place_fixed [lindex $slices 3] $east_x $south_y MY
place_fixed $xta_inst $xta_x $xta_y R0

# spine density
# Left to itself, the placer packs the spine solid, with the consume response paths in it.
# A density cap over the spine leaves it to the cells that its pins call for (fill, refill,
# consume requests, invalidation gathering), and the response paths go to the south strip,
# between the slices' response pins and the consume ports. The cap steers global placement only.
foreach y [list $south_y $north_y] {
  set spine_cap [odb::dbBlockage_create $db_block \
    [ord::microns_to_dbu [expr {$west_x + $slice_width}]] [ord::microns_to_dbu $y] \
    [ord::microns_to_dbu $east_x] [ord::microns_to_dbu [expr {$y + $slice_height}]]]
  $spine_cap setMaxDensity $spine_density
}

# pins
source flow/lib/pins.tcl
set m7_blocked {}
set m7_width [dict get $m7_strap width]
for {set x [expr {[dict get $m7_strap offset] - $m7_width / 2}]} {$x < $die_width} {set x [expr {$x + [dict get $m7_strap pitch]}]} {
  lappend m7_blocked [list [expr {$x - 0.1}] [expr {$x + 2 * $m7_width + [dict get $m7_strap spacing] + 0.1}]]
}

# Host ports sit straight above the XTA pins of the same name, on the same layer.
set host {}
foreach prefix {dr_ tr_ inv_req_ inv_cpl_} {
  lappend host {*}[ports_with_prefix $prefix]
}
foreach port $host {
  set mterm [[$xta_inst getMaster] findMTerm $port]
  if {$mterm eq "NULL"} {
    error "xta has no pin $port"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$box getTechLayer]
  set x [expr {$xta_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  place_pin -pin_name $port -layer [$layer getName] -location [list $x $die_height] \
    -pin_size [list [ord::dbu_to_microns [$layer getWidth]] $pin_length] -force_to_die_boundary
}

# The doorbell, clock and reset come in over the spine's north end on M7, above XTA.
set north [concat [ports_with_prefix db_] core_clk core_rst_n]
place_edge_pins top $north {M7} [expr {$spine_centre - 8.0}] [expr {$spine_centre + 8.0}] [dict create M7 $m7_blocked]

# Consume ports at the spine's south end
place_edge_pins bottom [ports_with_prefix cons_] {M5 M7} [expr {$spine_centre - 30.0}] [expr {$spine_centre + 30.0}] [dict create M7 $m7_blocked]

# Ring ports on the west edge and scan ports on the east edge, each in the channel between
# the two slices of that side.
set channel_low [expr {$south_y + $slice_height + 0.3}]
set channel_high [expr {$north_y - 0.3}]
place_edge_pins left [concat [ports_with_prefix rr_] ring_clk ring_rst_n] {M4 M6} $channel_high $channel_low {}
place_edge_pins right [ports_with_prefix scan_] {M4 M6} $channel_high $channel_low {}

set placed [expr {[llength $host] + [llength $north] + [llength [ports_with_prefix cons_]] + [llength [ports_with_prefix rr_]] + 2 + [llength [ports_with_prefix scan_]]}]
if {$placed != [llength [ports_with_prefix ""]]} {
  error "pin groups cover $placed of [llength [ports_with_prefix ""]] ports"
}
