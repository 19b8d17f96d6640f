# Liberty view of a partition at one corner, for the top

source flow/lib/common.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
set corner [lindex $corners 0]
load_stage $build_dir/$stage.odb
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# The model would fold the clock port's driver into every arc, and the source latency too.
set_drive 0 [get_ports {core_clk ring_clk}]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${block}_$corner -cell_name $block $views_dir/${block}_$corner.lib
