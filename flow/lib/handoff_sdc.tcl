# Constraints of one mode as the timer reads them on the final database

source flow/lib/common.tcl
set mode $::env(HANDOFF_MODE)
# The flow reads its own functional constraints; the hand-off takes sign-off's for each mode.
set sdc_$mode constraints/$block.$mode.sdc
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
read_timing_views
read_db $build_dir/$stage.odb
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
}

# The port delays count from the register nearest the mean clock arrival, which the SDC
# finds on the propagated tree once the tree is built.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_constraints $mode

# Written out again, the file holds the budgets and the reference pins as plain values and
# sources no other file, so it reads without the project's helpers.
write_sdc -no_timestamp $build_dir/$stage.$mode.sdc

# mean clock arrival
set sdc [open $build_dir/$stage.$mode.sdc a]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $sdc [format "# %s: mean arrival at the registers %.1f ps at %s" $name [mean_clock_arrival $name] $corners]
}
close $sdc
puts "$build_dir/$stage.$mode.sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
