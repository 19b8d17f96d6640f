# Stage 4: timing repair against the built trees

# The tree stage edits the netlist by hand, and the repairs start from a fresh session on its
# database, since the resizer kept stale pins of the removed buffers and crashed.
source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
load_stage $build_dir/4_1_tree.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_repair_dont_use
pad_eco_room

# Port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Slew came out 19% over the limit after routing at pins that placement's estimate passed (slot
# registers behind the fill_ pins), so repairs keep a margin.
repair_design -slew_margin 20 -cap_margin 20

repair_timing -setup -setup_margin 10

# Hold buffers may use the kit's delay cells, which the repair list bars elsewhere.
unset_dont_use [get_lib_cells HB*]
source flow/lib/hold.tcl
repair_hold 15
detailed_placement
check_placement -verbose
set scan_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
find_scan_pairs $scan_flops
scan_check $scan_chains $build_dir/reports/scan_chains_4_cts.txt $build_dir/reports/scan_order_4_cts.txt

estimate_parasitics -placement
report_stage 4_cts
write_stage 4_cts
