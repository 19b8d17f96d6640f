# Global invalidate revision: detailed route, fill and the final database

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_round.tcl
# A session that stopped at a pin without access point left its database for the next one.
set start $build_dir/6_0_eco.odb
if {[info exists ::env(ECO_ROUTE_SESSION)] && $::env(ECO_ROUTE_SESSION) > 1} {
  set start $build_dir/6_0_eco_restart.odb
}
load_stage $start
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The patch stage destroyed the wires of every net it touched and left their guides.
if {![grt::have_routes]} {
  error "6_0_eco.odb holds no global route guides"
}

# open M6 rows at the pin edge
# The top was routed on the frozen abstract, which leaves open each M6 row of the pin edge
# region that holds none of the slice's M6 shapes. Obstructions over those rows keep the new
# wiring out of them, so that the revision's abstract keeps the frozen rows. The pins' own
# tracks stay open. The frozen slice left fill_inv_global unconnected, and the revision can
# reach it only on M6, so its abstract gains that one pin's row. The obstructions keep one
# wide-metal spacing (72 nm) from the shapes and pins beside them, so that no wire in place
# gains a marker, and they are removed before the database is written.
set db_block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set clearance 0.072
lassign [ord::get_die_area] x0 y0 x1 y1
lassign [m6_strip_ends] strip_x0 strip_x1
set shapes [concat [m6_boxes] [m6_pin_boxes]]
# The abstract joins rows less than three pitches apart, so only wider gaps are open.
set open_gap [expr {3 * [ord::dbu_to_microns [$m6 getPitch]]}]
set row_obstructions {}
foreach {edge_x0 edge_x1} [list $x0 $strip_x0 $strip_x1 $x1] {
  if {$edge_x1 <= $edge_x0} {
    continue
  }
  set rows {}
  foreach box $shapes {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $edge_x0 && $bx0 < $edge_x1} {
      lappend rows [list [expr {$by0 - $clearance}] [expr {$by1 + $clearance}]]
    }
  }
  lappend rows [list $y1 $y1]
  set low $y0
  foreach row [lsort -real -index 0 $rows] {
    lassign $row row_low row_high
    if {$row_low - $low + 2 * $clearance >= $open_gap} {
      set corners [lmap value [list $edge_x0 $low $edge_x1 $row_low] {ord::microns_to_dbu $value}]
      lappend row_obstructions [odb::dbObstruction_create $db_block $m6 {*}$corners]
    }
    set low [expr {max($low, $row_high)}]
  }
}
puts "M6 pin edge: [llength $row_obstructions] open rows obstructed"

# The router can stop at a pin without an access point (DRT-1231) on a net that the patch did
# not touch: on the slice after its area recovery, the scan input of rr_out_data[22]. That
# net loses its wires too, the database goes to 6_0_eco_restart.odb, and the script exits
# with status 3, so that make runs it again in a clean session, as eco_route.tcl does.
if {[catch {eco_detailed_route $build_dir/reports/eco_drc.rpt 3} message]} {
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $message] {
    set slash [string last / $pin]
    set inst [$db_block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {[llength $nets] == 0} {
    error $message
  }
  puts "eco route: stopped at pins without access, [llength $nets] routed nets lose their wires for a clean session"
  destroy_wires $nets
  foreach obstruction $row_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  write_db $build_dir/6_0_eco_restart.odb
  exit 3
}
foreach obstruction $row_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# fill
place_fill
global_connect
check_placement -verbose

write_stage 6_final
write_sdc $build_dir/6_final.sdc
