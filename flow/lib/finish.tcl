# Stage 6: ECO round on the routed database, up to its global route (eco_route.tcl routes it)

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_round.tcl
source flow/lib/eco_clock.tcl

# A second round starts from the first round's final database (FLOW_FINISH_FROM=6_final).
set from [expr {[info exists ::env(FLOW_FINISH_FROM)] ? $::env(FLOW_FINISH_FROM) : "5_route"}]
# A final database holds the blocks' M6 boxes in their masters, where the global router also
# takes away M7 over the blocks: a second top round that routed on one had 1.47 M M7 tracks
# against 3.57 M, left 54,592 overflows and took the core clock trunk from 205 to 638 um.
# A later round of a level with blocks starts from the final database as the router saw it.
if {$from ne "5_route" && [llength $block_views] > 0} {
  load_stage $build_dir/${from}_routing.odb
} else {
  load_stage $build_dir/$from.odb
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_repair_dont_use
unset_dont_use [get_lib_cells HB*]

# A level that sets eco_route_all to 1 routes every signal net again in each round, one that
# sets it to first only in the round on the routed database. A later round that does so drops
# the global route guides saved with the database, since the round routes every net from a
# fresh global route and the resizer would otherwise build buffer trees on the old one.
set route_all [expr {[info exists eco_route_all] && ($eco_route_all eq "1" || ($eco_route_all eq "first" && $from eq "5_route"))}]
if {$route_all && $from ne "5_route"} {
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
  grt::clear_route_guides
}

# Routed nets are timed on their parasitics as extracted in a session of their own (see
# eco_extract.tcl). The placement estimate goes in first, and it serves the nets that the
# round adds or changes. A final database's fill goes first, since removing it after the
# estimate left the resizer with an inconsistent parasitics state (EST-0104).
remove_fillers
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/$from.spef
}
report_stage $from

# A further round stops at once where its starting extraction is clean.
file delete $build_dir/6_eco_edits.odb
if {[info exists ::env(FLOW_ECO_UNTIL_CLEAN)] && [eco_clean]} {
  puts "eco: $from is clean, and the round leaves it as it is"
  exit
}

# ECO round
# FLOW_ECO=0 leaves the edits out, for a first pass that must finish in a set time.
# A level that sets eco_route_all routes every signal net again: the round's edits run without
# the incremental global router, and a full global route gives every net its guides. The top's
# round on the changed nets alone stopped at a pin without access (DRT-1231) 3 minutes in,
# with 1,028 markers made, and every later attempt started from those: the third left 3,468
# markers that 60 iterations did not move. With the incremental router running, removing a
# delay cell stopped the round (GRT-0703).
set before [eco_snapshot]
if {!$route_all} {
  global_route -start_incremental -allow_congestion
}
if {![info exists ::env(FLOW_ECO)] || $::env(FLOW_ECO) ne "0"} {
  source flow/$block/eco.tcl
}
eco_place $before
set nets [eco_changed_nets $before]
if {!$route_all} {
  destroy_wires $nets
  global_route -end_incremental -allow_congestion
  # A level that sets eco_wires_all routes every signal net again in detail, on the guides
  # that the nets kept and those of the changed nets: XTA's pass 7 rounds on the changed
  # nets alone stopped at pins without access (DRT-1231) on flops that they had not touched.
  if {[info exists eco_wires_all] && $eco_wires_all && [llength $nets] > 0} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    puts "eco: every signal net loses its wires, [llength $nets] nets"
    destroy_wires $nets
  }
} elseif {[llength $nets] > 0} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  puts "eco: every signal net routed again, [llength $nets] nets"
  destroy_wires $nets
  foreach {layers value} $grt_adjustments {
    set_global_routing_layer_adjustment $layers $value
  }
  set options $grt_options
  if {"-allow_congestion" ni $options} {
    lappend options -allow_congestion
  }
  global_route {*}$options -congestion_report_file $build_dir/reports/congestion_eco.rpt
}
report_stage 6_0_eco

# The detailed route runs in a session of its own (eco_route.tcl). A router that stops at a pin
# without access keeps its state into the next attempt in the same session: on XTA's pass 7
# the attempt after one began with the 2,830 markers of the one before, the third with 6,762.
write_db $build_dir/6_eco_edits.odb
