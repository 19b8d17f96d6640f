# Stage 5.1: global route and repair on its parasitics, then the gate for detailed routing

source flow/lib/common.tcl
source flow/lib/report.tcl
load_stage $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_repair_dont_use
pad_eco_room

# hardened blocks' M6 obstructions, once (see routing_view)
if {[llength $block_views] > 0 && [llength [[ord::get_db_block] getObstructions]] == 0} {
  add_block_blockages
}

# Lower metals lose a share of their tracks to pin access, so the global router sees less
# room there than the track count gives.
foreach {layers value} $grt_adjustments {
  set_global_routing_layer_adjustment $layers $value
}
global_route {*}$grt_options -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage 5_0_global_route

# clock and port edits of the level, on the first route's parasitics
# insert_buffer legalizes through the detailed placer, which crashes (SIGFPE in pointOffMacro)
# until it has run once in the session.
if {[file exists flow/$block/grt_eco.tcl]} {
  detailed_placement
  source flow/$block/grt_eco.tcl
  # port budgets count from the mean arrival, which the edits move
  read_constraints func
}

# repair
# Where the route keeps some overflow, the incremental router stops the repairs (GRT-0232), so
# the repairs there run on the first route's parasitics and the whole route is run again.
if {$grt_incremental} {
  global_route -start_incremental
}
# Slew came out 19% over the limit after routing at pins that placement's estimate passed (slot
# registers behind the fill_ pins), so repairs keep a margin.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*]
source flow/lib/hold.tcl
repair_hold 15
mend_hold 15 2
detailed_placement
check_placement -verbose
if {$grt_incremental} {
  global_route -end_incremental {*}$grt_options -congestion_report_file $build_dir/reports/congestion_repaired.rpt
} else {
  global_route {*}$grt_options -congestion_report_file $build_dir/reports/congestion_repaired.rpt
}
estimate_parasitics -global_routing
report_stage 5_1_grt

# Detailed routing starts only with timing nearly met. FLOW_ROUTE_GATE_PS sets the setup
# slack it allows; "off" routes whatever the slack. A stopped run keeps its database under
# another name, so that make does not take it for a finished stage.
set gate [expr {[info exists ::env(FLOW_ROUTE_GATE_PS)] ? $::env(FLOW_ROUTE_GATE_PS) : 60}]
set wns_ps [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$gate ne "off" && $wns_ps < -$gate} {
  write_db $build_dir/5_1_grt_stopped.odb
  error [format "setup WNS %.0f ps at global route is beyond the %s ps gate for detailed routing" $wns_ps $gate]
}
write_stage 5_1_grt
