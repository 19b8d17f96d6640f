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
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "eco route: $unrouted nets to route"

# The router can stop at a pin without an access point (DRT-1231) on a net that the round did
# not touch. That net loses its wires too, the database goes back to disk, and the script
# exits with status 3, so that the flow runs it again in a clean session.
if {$unrouted > 0 && [catch {eco_detailed_route $build_dir/reports/eco_drc.rpt 5} message]} {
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
  write_db $build_dir/6_eco_edits.odb
  exit 3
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
