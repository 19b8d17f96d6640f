# Router markers left in a final database: their nets are routed again from their guides

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_round.tcl
load_stage $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

remove_fillers
set report $build_dir/reports/eco_drc.rpt
set marked [marked_nets $report]
puts "router markers on [llength $marked] nets in $report"
destroy_wires $marked
eco_detailed_route $build_dir/reports/route_markers_drc.rpt 3

# fill
place_fill
global_connect
check_placement -verbose

write_stage 6_final
write_sdc $build_dir/6_final.sdc
