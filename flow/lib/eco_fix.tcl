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
foreach {name value} {fix_setup_margin 10.0 fix_hold_margin 8.0 fix_partition_hold_margin 18.0 fix_slew_limit 290.0 fix_output_share 0.90} {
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

# The incremental global router routes the nets that change while it runs. Started after all
# the edits (a trial, to spare the resizer a router run after each inserted buffer), it left
# the 39 nets that the edits had made without guides, and the detailed router left them open:
# sign-off's routing check found them. Buffer removal under it stopped XTA's round at
# GRT-0703, so the setup repair and the buffer chains (below) go first, the router starts
# after them with the nets that they changed reconnected at one pin, which marks them for it,
# and the edits that add cells run under it.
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

# Buffer chains that sizing cannot mend. On pass 9 the one path left after sizing (-7.1 ps)
# ran from the scan input scan_in[4] through seven BUFx16f to u_rqs2/scan_in[0], four of them
# within 32 um of the port, each about 20 ps. A buffer on a path under the margin, driven by
# another buffer within max_um and driving one load, comes out (partition output buffers and
# clock nets stay).
proc thin_buffer_chains {margin max_um} {
  set_case_analysis 0 [get_ports scan_en]
  set block [ord::get_db_block]
  set max_dbu [ord::microns_to_dbu $max_um]
  set remove [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        set previous [expr {[$pin is_top_level_port] ? "" : $previous}]
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [$block findInst [get_full_name $cell]]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] || [string match partition_out_* [$inst getName]] || [$inst isDoNotTouch]
          || [sta::is_clock $pin]} {
        set previous ""
        continue
      }
      set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      if {$previous ne "" && $loads == 1 && ![dict exists $remove [$previous getName]]} {
        lassign [$previous getLocation] px py
        lassign [$inst getLocation] x y
        if {abs($x - $px) + abs($y - $py) <= $max_dbu} {
          dict set remove [$inst getName] [get_full_name $cell]
          set previous ""
          continue
        }
      }
      set previous $inst
    }
  }
  unset_case_analysis [get_ports scan_en]
  set names [dict values $remove]
  puts "buffer chains: [llength $names] buffers within $max_um um of a driving buffer removed: $names"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
if {[thin_buffer_chains $fix_setup_margin 20.0] > 0} {
  read_extraction
  repair_fix_setup $fix_setup_margin
}
fix_time "buffer chains"

set early [eco_changed_nets $before]
global_route -start_incremental -allow_congestion
foreach net $early {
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

# Flat timing of pass 9 after this stage read hold 9 ps worse at FF than the views did on
# paths that leave XTA (fill_l1_data into the fill_data registers, -4 ps flat against +5.3 ps),
# so the ends of paths out of a partition take a larger margin.
set partition_outputs [get_pins -of_objects [get_cells {u_xta u_rqs*}] -filter "direction == output"]
set partition_ends {}
foreach path [find_timing_paths -through $partition_outputs -path_delay min \
    -slack_max $fix_partition_hold_margin -group_path_count 5000 -endpoint_path_count 1] {
  lappend partition_ends [get_full_name [get_property $path endpoint]]
}
puts "[llength $partition_ends] ends of paths out of a partition under $fix_partition_hold_margin ps of hold"
mend_hold $fix_partition_hold_margin 2 $partition_ends
read_extraction
fix_time "hold"
repair_fix_setup $fix_setup_margin
fix_time "setup repair"
# A resized cell's nets go to the estimate, which on the spine's long nets can be far from
# their extraction (a trial read a scan input 20 ps worse on it); the nets that the edits
# left whole take their extraction again for the summary.
read_extraction
fix_summary "after the edits, new nets on their estimate, scan enable low"

# routing of the touched nets alone
eco_place $before
set nets [eco_changed_nets $before]
destroy_wires $nets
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
# Every touched net with two pins or more has wires again.
set open {}
foreach net $nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "[llength $open] touched nets have no wires after routing: [lrange $open 0 9]"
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
