# Stage 6 fix: the last violations mended by ECO on the routed database
#
# The routed round (finish.tcl) repairs on the parasitics that it starts from and then, at a
# level that sets eco_route_all, routes every signal net again. On the top's pass 9 the round
# read every setup, hold and slew check met with margin, and sign-off then read -37.1 ps of
# setup (leaf gate enables behind a BUFx2 that the reroute left at 30 fF and 195 ps of slew),
# -3.5 ps of hold at FF on the ring link into XTA, 13 pins over the slew limit (delay cells of
# the round driving rerouted spine wires) and one partition output 0.05 fF over its budget:
# figures that the round could not see, since they belong to the reroute's wires.
#
# This stage starts from the final routing database and the final extraction, so that it reads
# the wires that sign-off reads. It sizes cells on the paths that miss setup (no new buffers
# on them), mends hold by delay cells in front of the missing pins, gives a pin near or over
# its slew limit a buffer half way along its wire and a partition output near its capacitance
# budget a buffer beside its pin. Only the nets that it touches lose their wires; the
# incremental global router gives them guides and the detailed router routes them, so that
# every other net keeps the wires (and the parasitics) that the edits were judged on.
# Where every check is met with the stage's margins, the edits find nothing and no net is
# routed again.

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_round.tcl
source flow/lib/eco_clock.tcl
source flow/lib/hold.tcl

set from 6_final
if {[llength $block_views] > 0} {
  load_stage $build_dir/${from}_routing.odb
} else {
  load_stage $build_dir/$from.odb
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_repair_dont_use
unset_dont_use [get_lib_cells HB*]

# Margins: setup and hold in ps, the slew in ps at which a wire is split (the kit's limit is
# 320 ps; the flow's constraints make ps the unit, and a limit given as 0.29 gave 46,642 pins
# a buffer in a first trial) and the share of a partition output's capacitance budget at
# which it gets a buffer beside its pin.
foreach {name value} {fix_setup_margin 10.0 fix_hold_margin 8.0 fix_slew_limit 290.0 fix_output_share 0.90} {
  if {![info exists $name]} {
    set $name $value
  }
}

remove_fillers
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/$from.spef
}
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints choose when they are read. Read on the estimate, they chose one 30 ps later at
# SS than sign-off's (pass 9: an input path at -44.8 ps here, -15.3 ps in sign-off), so they
# are read again on the extracted parasitics, which they then keep.
set ::flow_sdc_keep_parasitics 1
array unset ::clock_arrival::chosen
read_constraints func
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budget reference $key"
}

# What the stage starts from, in its own terms
proc fix_summary {label} {
  set_case_analysis 0 [get_ports scan_en]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set slews [regexp -all {\(VIOLATED\)} $report]
  puts [format "%s: setup %.1f ps, hold %.1f ps, %d slew or load misses" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $slews]
  foreach corner $::corners {
    foreach side {max min} {
      set worst [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1] 0]
      if {$worst ne ""} {
        puts [format "  %s %s: %.1f ps at %s" $corner $side [get_property $worst slack] \
          [get_full_name [get_property $worst endpoint]]]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
}
proc fix_time {label} {
  puts [format "%s: %d s" $label [expr {[clock seconds] - $::fix_start}]]
}
set fix_start [clock seconds]
fix_summary "6_final as routed, scan enable low"
report_stage 6_fix_start

set before [eco_snapshot]

# setup: sizing, threshold and pin swaps only, so that no new net crosses a routed region.
# The flow's constraints leave scan enable free, so that the shift paths are timed at the core
# period as well; on pass 9 the first trial of this stage spent its repair on a partition's
# scan input (-57 ps at 1 GHz), which sign-off times in shift mode at 10 ns. Setup is repaired
# with scan enable low, as sign-off's functional mode holds it; hold, which the period does
# not change, with it free, so that the shift paths' hold is kept too.
proc repair_fix_setup {margin} {
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_gate_cloning -skip_buffering
  unset_case_analysis [get_ports scan_en]
}
repair_fix_setup $fix_setup_margin
fix_time "setup repair"

# electrical: a partition output near its budget gets a buffer beside its pin, and every load
# pin whose slew passes fix_slew_limit a buffer half way along its wire. The limit is set on
# the design for the search alone; the kit's own limit applies again afterwards.
read_extraction
buffer_partition_outputs $fix_output_share
set_max_transition $fix_slew_limit [current_design]
set split [split_slow_wires BUFx4f_ASAP7_75t_L]
set_max_transition 320.0 [current_design]
fix_time "electrical"

# hold: delay cells in front of the pins under the margin where their setup slack covers them.
# mend_hold leaves every net on its estimate, so the extraction goes back in after it.
read_extraction
mend_hold $fix_hold_margin 2
read_extraction
fix_time "hold"
repair_fix_setup $fix_setup_margin
fix_time "setup repair"
# A resized cell's nets go to the estimate, which on the spine's long nets can be far from
# their extraction (a trial read a scan input 20 ps worse on it); the nets that the edits
# left whole take their extraction again for the summary.
read_extraction
fix_summary "after the edits, new nets on their estimate, scan enable low"

# Routing of the touched nets alone. With the incremental global router on during the edits,
# the resizer runs the global router after every inserted buffer (seen in a first trial), so
# the router starts after them, and each touched net is reconnected at one pin, which marks it
# for the router as an edit under it would have.
eco_place $before
set nets [eco_changed_nets $before]
destroy_wires $nets
global_route -start_incremental -allow_congestion
foreach net $nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [lindex [$net getBTerms] 0]
    $bterm disconnect
    $bterm connect $net
  }
}
global_route -end_incremental -allow_congestion
report_stage 6_fix_eco

# The root clock nets carry the tree builder's non-default rule, and the router, loading the
# round's final database, reads their pin vias against the cell rails at that rule's spacing:
# 55 markers on pass 9's database with nothing routed (sign-off's DRC reads none). Working on
# them it took up the nets around them, and at a spine flop beside the south-west slice's
# clock tap it found a pin without access (DRT-1231) in each of two trials. The nets that the
# stage does not route keep their wires, so they lose their rule for the router's run and get
# it back after it.
set ndr_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [lsearch -exact $nets $net] < 0} {
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "non-default rules lifted for the router's run: [llength $ndr_nets] nets"
if {[llength $nets] > 0} {
  eco_detailed_route $build_dir/reports/fix_drc.rpt 5
}
foreach item $ndr_nets {
  lassign $item net rule
  $net setNonDefaultRule $rule
}

place_fill
global_connect
check_placement -verbose

if {[llength $block_views] > 0} {
  write_db $build_dir/6_final_routing.odb
  restore_block_obstructions
}
write_stage 6_final
write_sdc $build_dir/6_final.sdc
