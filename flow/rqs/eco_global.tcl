# Global invalidate revision on the frozen slice's final database, up to global route

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/eco_round.tcl
source flow/lib/eco_netlist.tcl

set frozen_dir $::env(ECO_FROZEN)
load_stage $frozen_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $frozen_dir/6_final.spef
}

# snapshot
remove_fillers
set before [eco_snapshot]
set clock_buffers_before [llength [get_cells -quiet -hierarchical clkbuf_*]]
global_route -start_incremental -allow_congestion

# functional patch
set lines [patch_lines $::env(ECO_PATCH)]
set db_block [ord::get_db_block]
set insts [name_index [$db_block getInsts]]
set flops [eco_add_flops $lines $insts]
foreach pair $flops {
  dict set insts [plain_name [[lindex $pair 0] getName]] [lindex $pair 0]
}
set left [eco_add_gates $lines insts]
set removed [eco_sweep $left]
puts "eco: [llength $removed] gates left without loads removed"

set gates {}
foreach line $lines {
  if {[lindex $line 0] eq "cell"} {
    lappend gates [dict get $insts [lindex $line 1]]
  }
}
eco_seed_places $gates

# scan
eco_stitch $flops
set scan_flops {}
foreach inst [$db_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
find_scan_pairs $scan_flops
scan_check $scan_chains $build_dir/reports/scan_chains_4_cts.txt $build_dir/reports/scan_order_4_cts.txt

# placement and global route
eco_place $before
set nets [eco_changed_nets $before]
destroy_wires $nets
global_route -end_incremental -allow_congestion

# hold of the new flops
# The Global flags load from the fill_inv_global pin through one AND, like the slot registers
# from the other fill_ pins. Only the new flops are mended, so that no frozen path gains a
# cell, and the delay cells are placed and routed like the rest of the patch. The stage's
# figures stay on the global routes' parasitics: with the frozen extraction read back, a leaf
# net that gained a new flop kept its old parasitics, and the first trial read a false hold
# miss of 26.5 ps at the new flops.
source flow/lib/hold.tcl
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*]
set new_pins [lmap pair $flops {string cat [string map {\\ {}} [[lindex $pair 0] getName]] /D}]
global_route -start_incremental -allow_congestion
set mended [mend_hold 10 3 $new_pins]
puts "eco: $mended delay cells ahead of the new flops"
set_repair_dont_use
eco_place $before
destroy_wires [eco_changed_nets $before]
global_route -end_incremental -allow_congestion

# The router takes the patched database in the route step (eco_global_route.tcl).
write_db $build_dir/6_0_eco.odb
write_verilog $build_dir/6_0_eco.v

# checks without routing: size, registers, clocks
lassign [eco_count $before $build_dir/reports/eco_changes.txt] added gone moved
set clock_buffers_after [llength [get_cells -quiet -hierarchical clkbuf_*]]
set registers 0
foreach inst [$db_block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr registers
  }
}
set out [open $build_dir/reports/eco_checks.txt w]
puts $out "cells_added $added"
puts $out "cells_removed $gone"
puts $out "cells_moved $moved"
puts $out "eco_instances_changed [expr {$added + $moved}] (limit 300)"
puts $out "eco_instances_changed_with_removed [expr {$added + $moved + $gone}]"
puts $out "registers $registers (frozen [expr {$registers - [llength $flops]}], limit 9 added)"
puts $out "kept_nets_driven [llength [lsearch -all -index 0 $lines drive]]"
puts $out "clock_buffers $clock_buffers_after (frozen $clock_buffers_before)"
foreach pair $flops {
  set flop [lindex $pair 0]
  set leaf [[$flop findITerm CLK] getNet]
  set driver [driver_iterm $leaf]
  puts $out "flop [$flop getName] leaf [$leaf getName] driver [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) sinks [llength [$leaf getITerms]] root [clock_root $flop]"
}
close $out
puts [exec cat $build_dir/reports/eco_checks.txt]
report_stage 6_0_eco
