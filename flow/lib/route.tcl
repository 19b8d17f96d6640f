# Stage 5: detailed routing

source flow/lib/common.tcl
source flow/lib/report.tcl
load_stage $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The router follows the guides saved with the global route stage, on which that stage's
# repairs and route gate were judged. A fresh global route of the same placement read XTA's
# setup 105 ps worse than those guides.
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route guides"
}

# FLOW_DROUTE_END_ITER caps the router's repair iterations, for a first pass that must finish
# in a set time; the markers left then stand in the report and in sign-off.
set end_iteration [expr {[info exists ::env(FLOW_DROUTE_END_ITER)] ? $::env(FLOW_DROUTE_END_ITER) : 64}]
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $end_iteration -verbose 1
write_stage 5_route
