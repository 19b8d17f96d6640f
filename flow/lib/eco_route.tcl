# Stage 6: detailed route of an ECO round's edits (finish.tcl), fill and the final database

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_round.tcl

load_stage $build_dir/6_eco_edits.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# nets that the round left without wires
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted $net
  }
}
puts "eco route: [llength $unrouted] nets to route"

# The root clock nets carry the tree builder's non-default rule, and the router, loading a
# routed database, reads their pin vias against the cell rails at that rule's spacing: 55
# markers on the top's pass 9 database with nothing routed (sign-off's DRC reads none).
# Working on them it took up the nets around them, and at a spine flop beside the south-west
# slice's clock tap it found a pin without access (DRT-1231) in each of two trials. So the
# fix stage (FLOW_ROUTE_LIFT_RULES) lifts the rule of every net that keeps its wires for the
# router's run, and puts it back after it.
set lifted {}
if {[info exists ::env(FLOW_ROUTE_LIFT_RULES)] && $::env(FLOW_ROUTE_LIFT_RULES)} {
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend lifted [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "eco route: non-default rules lifted for the router's run on [llength $lifted] routed nets"
}

# The router can stop at a pin without an access point (DRT-1231) on a net that the round did
# not touch. That net loses its wires too, the database goes back to disk, and the script
# exits with status 3, so that the flow runs it again in a clean session.
if {[llength $unrouted] > 0 && [catch {eco_detailed_route $build_dir/reports/eco_drc.rpt 5} message]} {
  set block [ord::get_db_block]
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $message] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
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
  foreach item $lifted {
    lassign $item net rule
    $net setNonDefaultRule $rule
  }
  write_db $build_dir/6_eco_edits.odb
  exit 3
}
foreach item $lifted {
  lassign $item net rule
  $net setNonDefaultRule $rule
}

# Every net that had no wires has them now.
set open {}
foreach net $unrouted {
  if {[$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "[llength $open] nets have no wires after routing: [lrange $open 0 9]"
}

# fill
place_fill
global_connect
check_placement -verbose

if {[llength $block_views] > 0} {
  write_db $build_dir/6_final_routing.odb
  restore_block_obstructions
}

write_stage 6_final
write_sdc $build_dir/6_final.sdc
