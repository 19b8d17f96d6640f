# Global invalidate revision: detailed route, fill and the final database

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_round.tcl
load_stage $build_dir/6_0_eco.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The patch stage destroyed the wires of every net it touched and left their guides.
if {![grt::have_routes]} {
  error "6_0_eco.odb holds no global route guides"
}
eco_detailed_route $build_dir/reports/eco_drc.rpt 3

# fill
place_fill
global_connect
check_placement -verbose

write_stage 6_final
write_sdc $build_dir/6_final.sdc
