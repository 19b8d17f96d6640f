# Stage 6: ECO round on the routed database, fill and final views

source flow/lib/common.tcl
source flow/lib/report.tcl
load_stage $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_repair_dont_use
estimate_parasitics -global_routing

# Each block's ECO edits go between the incremental route's start and end, so that only the
# nets they touch are routed again.
global_route -start_incremental
source flow/$block/eco.tcl
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R}
global_connect
check_placement -verbose
report_stage 6_final
write_stage 6_final
