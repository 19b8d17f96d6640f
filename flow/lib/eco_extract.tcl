# Extraction of a routed stage into STAGE.spef, and its timing on those parasitics

# Extraction drops the router's patch wires from the database in memory, so it runs in a
# session of its own, which writes no database.
source flow/lib/common.tcl
source flow/lib/report.tcl
set stage $::env(FLOW_STAGE)
load_stage $build_dir/$stage.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef

# The constraints go in again with the clocks propagated, for the port budgets, and the
# parasitics after them: read the other way round, the timer kept the nets' models from
# before, and pass 8's second round read 316 ps at a pin with 478 ps on its parasitics (as
# sign-off read it). Sign-off too reads its parasitics after its constraints.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/$stage.spef
}
report_stage $stage
