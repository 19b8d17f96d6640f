# Extraction of a routed stage into STAGE.spef, and its timing on those parasitics

# Extraction drops the router's patch wires from the database in memory, so it runs in a
# session of its own, which writes no database.
source flow/lib/common.tcl
source flow/lib/report.tcl
set stage $::env(FLOW_STAGE)
load_stage $build_dir/$stage.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef

foreach corner $corners {
  read_spef -corner $corner $build_dir/$stage.spef
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
report_stage $stage
