# Top clock trees

# The partitions' clock pins come off core_clk while the top's own tree is built, so that the
# tree builder neither pads the top's registers to the views' clock tree figures nor drives
# a partition's whole clock net (785 fF on a slice, 1,356 fF on XTA in the placed views) with
# a leaf buffer. Each pin then gets a strong buffer of its own beside it, hung on the top's
# tree where that buffer's output meets the partition's target arrival.
source flow/lib/clock_leaves.tcl
source flow/lib/clock_taps.tcl
source flow/lib/eco_clock.tcl
set detached [detach_macro_clocks {{rqs core_clk {}} {xta core_clk {}}}]
# The ring clock pins come off as well. On the ring clock's tree they had pulled the top's
# ring registers into a tree across the die (55 ps of port skew, 256 ps of clock pin slew).
set ring_detached [detach_macro_clocks {{rqs ring_clk {}} {xta ring_clk {}}}]

# leaves
# The top's registers get the partitions' structure: one copy of the clock gate (or an ungated
# first stage) and a BUFx12f leaf buffer per leaf of at most 20 registers in 30 x 30 um.
lassign [build_clock_leaves core_clk BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_R 20 30.0 {} $macro_halo] \
  leaf_gates leaf_stages leaf_buffers
detailed_placement
rejoin_leaf_pairs [concat $leaf_gates $leaf_stages] 3.0 $macro_halo
check_leaf_pairs [concat $leaf_gates $leaf_stages] 3.0

# tree builder
# The gate copies are the core tree's only sinks, and the tree builder is kept off the leaf
# nets, where it had added two more levels under some leaves. The die is 520 um tall,
# and with the long wires buffered after the tree (three of them on the branch to the south
# strip) the core arrivals spread over 180 ps, so the tree builder places those buffers itself.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets {core_clk ring_clk} -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 5 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 100 -apply_ndr root_only -no_insertion_delay
repair_clock_nets

# ungated first stages
hang_first_stages $leaf_stages $leaf_gates 3
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "gate copy clock pin slew: [gate_pin_slews $leaf_gates]"
match_first_stages $leaf_stages $leaf_gates {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
  BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Mean arrival (ps) of a clock at the given register clock pins, or at every one
proc mean_register_arrival {{pins {}} {clock core_clk}} {
  if {[llength $pins] == 0} {
    set pins [sta::all_registers -clock_pins]
  }
  set total 0.0
  set count 0
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 1 && [get_name $clocks] eq $clock && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# The timer's pin for an odb pin, with the brackets in the netlist's names escaped
proc sta_pin {iterm} {
  return [get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# leaf balance
# The tree builder reaches the south strip through one long branch, whose wire repair adds
# three buffers, and the leaves' clock inputs spread over 150 ps at SS. Each leaf more than
# 15 ps ahead of the latest one gets BUFx4 stages ahead of its first stage. Balanced to the
# latest tenth instead, the header response store's leaves at the south edge stayed 60 ps
# late, and at sign-off its port registers came 100 ps after the mean and its return data
# missed hold by 16 ps at FF.
proc leaf_input {first} {
  return [$first findITerm [expr {[string match ICG* [[$first getMaster] getName]] ? "CLK" : "A"}]]
}
set leaf_firsts [concat $leaf_gates $leaf_stages]
set arrivals [lsort -real [lmap first $leaf_firsts {get_property [sta_pin [leaf_input $first]] arrival_max_rise}]]
set leaf_goal [lindex $arrivals end]
set leaf_pads 0
for {set round 0} {$round < 4} {incr round} {
  set count 0
  foreach first $leaf_firsts {
    set arrival [get_property [sta_pin [leaf_input $first]] arrival_max_rise]
    if {$arrival >= $leaf_goal - 15.0} {
      continue
    }
    set target $first
    lassign [$first getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set stage 0} {$stage < max(1, int(($leaf_goal - $arrival) / 35.0))} {incr stage} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin [leaf_input $target]] -location $location \
        -buffer_name leaf_pad_$leaf_pads -net_name leaf_pad_net_$leaf_pads
      set target [driver_of [[leaf_input $target] getNet]]
      incr leaf_pads
      incr count
    }
  }
  estimate_parasitics -placement
  set arrivals [lsort -real [lmap first $leaf_firsts {get_property [sta_pin [leaf_input $first]] arrival_max_rise}]]
  puts [format "leaf balance round %d: %d pads, leaf inputs %.1f to %.1f ps, goal %.1f ps" $round $count \
    [lindex $arrivals 0] [lindex $arrivals end] $leaf_goal]
  if {$count == 0} {
    break
  }
}

set db_block [ord::get_db_block]

# Internal insertion delay of a partition's view (ps)
# A placed partition has an ideal clock, so its view's arcs start at its clock pin and the
# pin must match the top's registers. A view with a built tree carries the tree's delay in
# its arcs, and the pin comes that much earlier.
proc view_insertion {master {clock_pin core_clk}} {
  if {[string index $::env(ABSTRACT_STAGE) 0] < 4} {
    return 0.0
  }
  set file [open $::views_dir/${master}_[lindex $::corners 0].lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock_pin\")" $text]
  if {$start < 0 || ![regexp -start $start {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
      $text -> delay]} {
    error "no max_clock_tree_path on $clock_pin in the $master view"
  }
  return $delay
}

# partition taps
# A trunk of strong buffers runs down the spine from the clock port, one at the height of
# each partition's clock pin, and every partition pin gets a BUFx24 of its own beside it. The
# tap goes on the net, of the trunk or of the top's tree, whose arrival meets the partition's
# target, which is the top registers' mean less the view's insertion delay. The south slices'
# pins are 490 um from the port, too far for the tree's own nets.
set slices [instances_of rqs]
set spine_x [expr {([[[lindex $slices 0] getBBox] xMax] + [[[lindex $slices 1] getBBox] xMin]) / 2}]
set taps {}
foreach entry $detached {
  lassign $entry inst clock_pin - root_net
  set pin_box [[$inst findITerm $clock_pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set name clock_tap_[$inst getName]
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] $name]
  set tap_net [odb::dbNet_create $db_block ${name}_net]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  [$inst findITerm $clock_pin] connect $tap_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend taps [list $inst $clock_pin $buffer $pin_x $pin_y]
}

# spine trunk, north to south
set trunk_nets {}
set previous [$db_block findNet core_clk]
set index 0
foreach level [lsort -unique -decreasing -integer [lmap tap $taps {lindex $tap 4}]] {
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_trunk_$index]
  set net [odb::dbNet_create $db_block clock_trunk_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $buffer setLocation $spine_x $level
  $buffer setPlacementStatus PLACED
  lappend trunk_nets $net
  set previous $net
  incr index
}
foreach tap $taps {
  connect_supplies [lindex $tap 2]
}
foreach net $trunk_nets {
  connect_supplies [driver_of $net]
}

# Candidates are the trunk's nets, the tree builder's own nets driven within 150 um of the pin,
# and every net on the way from the nearest of them up to the root. The delay buffers ahead of
# the root are BUFx4s, and a tap's stub of up to 190 um on one of them moves the taps chosen
# before it (u_rqs0 ended 59 ps after its target), so their nets are no candidates. A tap
# takes the latest candidate that is not late, since the tree's levels lie about 50 ps apart
# and XTA's pin otherwise came 51 ps late. Returns how late the latest tap comes after its
# target (ps).
proc choose_taps {taps trunk_nets reference} {
  set db_block [ord::get_db_block]
  set tree [buffered_tree [$db_block findNet core_clk]]
  set latest -1e9
  foreach tap $taps {
    lassign $tap inst clock_pin buffer pin_x pin_y
    set target [expr {$reference - [view_insertion [[$inst getMaster] getName]]}]
    set candidates $trunk_nets
    set nearest ""
    set nearest_distance ""
    foreach net_name [dict keys $tree] {
      set net [$db_block findNet $net_name]
      set driver [driver_of $net]
      if {$driver eq "" || [string match leaf_* [$driver getName]] || [string match clock_trunk_* [$driver getName]] \
          || [string match clock_delay_* [$driver getName]] || [string match clock_tap_* [$driver getName]]} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$distance <= [ord::microns_to_dbu 150.0]} {
        lappend candidates $net
      }
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    set net $nearest
    while {$net ne "" && [driver_of $net] ne ""} {
      set net [[clock_input [driver_of $net]] getNet]
      if {[dict exists $tree [$net getName]] && [driver_of $net] ne "" && $net ni $candidates \
          && ![string match clock_delay_* [[driver_of $net] getName]]} {
        lappend candidates $net
      }
    }

    # Each trial estimates every net again, so only the eight candidates whose own arrival
    # lies nearest the target, less about 40 ps for the tap buffer and its wire, are tried.
    set ranked {}
    foreach net $candidates {
      set arrival [get_property [sta_pin [[driver_of $net] findITerm Y]] arrival_max_rise]
      lappend ranked [list [expr {abs($arrival + 40.0 - $target)}] $net]
    }
    set candidates [lmap pair [lrange [lsort -real -index 0 $ranked] 0 7] {lindex $pair 1}]

    set best ""
    set best_error ""
    set early ""
    foreach net $candidates {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [get_property [get_pins [$inst getName]/$clock_pin] arrival_max_rise]
      set miss [expr {abs($arrival - $target)}]
      if {$best_error eq "" || $miss < $best_error} {
        set best $net
        set best_error $miss
        set best_arrival $arrival
      }
      if {$arrival <= $target + 5.0 && ($early eq "" || $arrival > $early_arrival)} {
        set early $net
        set early_arrival $arrival
      }
    }
    if {$early ne ""} {
      set best $early
      set best_arrival $early_arrival
    }
    if {$best eq ""} {
      error "no net of the top's tree can feed [$inst getName]/$clock_pin"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    puts [format "%s/%s taps %s: %.1f ps, target %.1f ps" [$inst getName] $clock_pin [$best getName] $best_arrival $target]
    set latest [expr {max($latest, $best_arrival - $target)}]
  }
  return $latest
}

set reference [mean_register_arrival]
puts [format "top registers: mean core_clk arrival %.1f ps" $reference]
set late [choose_taps $taps $trunk_nets $reference]

# Where a tap still comes late, the top's own tree starts that much later: delay buffers go
# between the port and the tree's root, and the taps are chosen again.
if {$late > 10.0} {
  set root ""
  foreach iterm [[$db_block findNet core_clk] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clock_trunk_* [$inst getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    error "no root buffer of the top's tree on core_clk"
  }
  set goal [expr {$reference + $late}]
  set stages 0
  while {[mean_register_arrival] < $goal - 5.0 && $stages < 16} {
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin [clock_input $root]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_$stages -net_name clock_delay_net_$stages
    set root [driver_of [[clock_input $root] getNet]]
    estimate_parasitics -placement
    incr stages
  }
  set reference [mean_register_arrival]
  puts [format "top tree delayed by %d buffers: mean core_clk arrival %.1f ps" $stages $reference]
  set late [choose_taps $taps $trunk_nets $reference]
}

# early taps
# An early tap gets BUFx4 stages ahead of its pin buffer until it comes within 10 ps of its
# target.
foreach tap $taps {
  lassign $tap inst clock_pin buffer
  set pin [get_pins [$inst getName]/$clock_pin]
  set target [expr {$reference - [view_insertion [[$inst getMaster] getName]]}]
  set first $buffer
  set pads 0
  while {[get_property $pin arrival_max_rise] < $target - 10.0 && $pads < 6} {
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin [$first findITerm A]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_pad_[$inst getName]_$pads -net_name clock_pad_net_[$inst getName]_$pads
    set first [driver_of [[$first findITerm A] getNet]]
    estimate_parasitics -placement
    incr pads
  }
  set late [expr {max($late, [get_property $pin arrival_max_rise] - $target)}]
  puts [format "%s/%s behind %d pads: %.1f ps, target %.1f ps" [$inst getName] $clock_pin $pads \
    [get_property $pin arrival_max_rise] $target]
}
puts [format "latest partition tap: %.1f ps after its target" $late]
estimate_parasitics -placement

# ring clock taps
# The partitions' ring clock pins hang on a trunk of their own: from the port along the
# channel to the spine, and from there one branch to the north slices' pins beside it, one
# down the spine to the south slices' and one up to XTA's. A single buffer had driven 200 um
# stubs to the taps (705 ps of slew), so no trunk net runs much over 100 um. Each pin gets a
# buffer of its own beside it, and BUFx4 stages ahead of it until it comes within 10 ps of
# its target, the top's ring registers' mean less the view's ring insertion delay.
proc place_clock_buffer {master name input x y} {
  set db_block [ord::get_db_block]
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $db_block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  connect_supplies $buffer
  return $net
}

# The 30 link registers beside XTA draw the ring tree's middle level up the spine, 115 um from
# the channel's leaves, whose net came to 342 ps of slew. The far sinks of such a net get a
# BUFx12f of their own among them.
estimate_parasitics -placement
set ring_split 0
foreach net_name [dict keys [buffered_tree [$db_block findNet ring_clk]]] {
  set net [$db_block findNet $net_name]
  set driver [driver_of $net]
  if {$driver eq "" || [worst_sink_slew_ps $net] <= 150.0} {
    continue
  }
  lassign [inst_centre $driver] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 60.0]} {
      lappend far [sta_pin $iterm]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $far \
    -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]] \
    -buffer_name ring_split_$ring_split -net_name ring_split_net_$ring_split
  incr ring_split
}
estimate_parasitics -placement
puts "ring tree: $ring_split nets split at their far sinks"

# ring leaf balance
# The ring egress registers' leaves came 50 ps ahead of the ring registers' mean at the tree
# stage and 63 ps at global route. A ring leaf more than 20 ps ahead of the mean gets BUFx4
# stages ahead of its buffer, one for each 30 ps.
set ring_mean [mean_register_arrival {} ring_clk]
set ring_pads 0
foreach net_name [dict keys [buffered_tree [$db_block findNet ring_clk]]] {
  set net [$db_block findNet $net_name]
  set pins [lmap sink [register_sinks $net] {sta_pin [lindex $sink 0]}]
  set driver [driver_of $net]
  if {[llength $pins] == 0 || $driver eq ""} {
    continue
  }
  set early [expr {$ring_mean - [mean_register_arrival $pins ring_clk]}]
  if {$early <= 20.0} {
    continue
  }
  lassign [$driver getLocation] x y
  set target $driver
  for {set stage 0} {$stage < max(1, int(round($early / 30.0)))} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin [clock_input $target]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ring_leaf_pad_$ring_pads -net_name ring_leaf_pad_net_$ring_pads
    set target [driver_of [[clock_input $target] getNet]]
    incr ring_pads
  }
}
estimate_parasitics -placement
puts [format "ring leaf balance: %d pads, ring registers' mean %.1f ps before" $ring_pads $ring_mean]

set channel_y [ord::dbu_to_microns [expr {([[[lindex $slices 2] getBBox] yMax] + [[[lindex $slices 0] getBBox] yMin]) / 2}]]
set spine_um [ord::dbu_to_microns $spine_x]
set ring_port [$db_block findNet ring_clk]
set ring_west [place_clock_buffer BUFx12f_ASAP7_75t_L ring_trunk_west $ring_port [expr {$spine_um / 2}] $channel_y]
set ring_centre [place_clock_buffer BUFx16f_ASAP7_75t_L ring_trunk_centre $ring_west $spine_um $channel_y]
set ring_branches [dict create]
foreach entry $ring_detached {
  lassign $entry inst clock_pin
  set pin_y [ord::dbu_to_microns [[[$inst findITerm $clock_pin] getBBox] yMin]]
  set branch [expr {$pin_y < $channel_y - 50.0 ? "south" : ($pin_y > $channel_y + 50.0 ? "north" : "centre")}]
  if {$branch ne "centre" && ![dict exists $ring_branches $branch]} {
    set middle [expr {($pin_y + $channel_y) / 2}]
    dict set ring_branches $branch [place_clock_buffer BUFx12f_ASAP7_75t_L ring_trunk_$branch $ring_centre $spine_um $middle]
  }
}
foreach entry $ring_detached {
  lassign $entry inst clock_pin
  set pin_box [[$inst findITerm $clock_pin] getBBox]
  set pin_x [ord::dbu_to_microns [$pin_box xMin]]
  set pin_y [ord::dbu_to_microns [$pin_box yMin]]
  set branch [expr {$pin_y < $channel_y - 50.0 ? "south" : ($pin_y > $channel_y + 50.0 ? "north" : "centre")}]
  set feed [expr {$branch eq "centre" ? $ring_centre : [dict get $ring_branches $branch]}]
  set tap_net [place_clock_buffer BUFx6f_ASAP7_75t_L ring_tap_[$inst getName] $feed $pin_x $pin_y]
  [$inst findITerm $clock_pin] connect $tap_net
}
estimate_parasitics -placement
set ring_reference [mean_register_arrival {} ring_clk]

# A tap that comes late delays the top's ring tree by that much, with BUFx4 stages between the
# port and the tree's root.
set ring_late -1e9
foreach entry $ring_detached {
  lassign $entry inst clock_pin
  set target [expr {$ring_reference - [view_insertion [[$inst getMaster] getName] $clock_pin]}]
  set ring_late [expr {max($ring_late, [get_property [get_pins [$inst getName]/$clock_pin] arrival_max_rise] - $target)}]
}
if {$ring_late > 5.0} {
  set root ""
  foreach iterm [$ring_port getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "ring_trunk_west"} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "no root buffer of the top's tree on ring_clk"
  }
  set goal [expr {$ring_reference + $ring_late}]
  set stages 0
  while {[mean_register_arrival {} ring_clk] < $goal && $stages < 12} {
    lassign [$root getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin [clock_input $root]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ring_delay_$stages -net_name ring_delay_net_$stages
    set root [driver_of [[clock_input $root] getNet]]
    estimate_parasitics -placement
    incr stages
  }
  set ring_reference [mean_register_arrival {} ring_clk]
  puts [format "ring tree delayed by %d buffers: mean ring_clk arrival %.1f ps" $stages $ring_reference]
}

set ring_late -1e9
foreach entry $ring_detached {
  lassign $entry inst clock_pin
  set pin [get_pins [$inst getName]/$clock_pin]
  set target [expr {$ring_reference - [view_insertion [[$inst getMaster] getName] $clock_pin]}]
  set first [$db_block findInst ring_tap_[$inst getName]]
  lassign [$first getLocation] x y
  set pads 0
  while {[get_property $pin arrival_max_rise] < $target - 10.0 && $pads < 8} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin [$first findITerm A]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ring_pad_[$inst getName]_$pads -net_name ring_pad_net_[$inst getName]_$pads
    set first [driver_of [[$first findITerm A] getNet]]
    estimate_parasitics -placement
    incr pads
  }
  set ring_late [expr {max($ring_late, [get_property $pin arrival_max_rise] - $target)}]
  puts [format "%s/%s behind %d pads: %.1f ps, target %.1f ps (ring registers' mean %.1f ps)" [$inst getName] $clock_pin \
    $pads [get_property $pin arrival_max_rise] $target $ring_reference]
}
puts [format "latest ring tap: %.1f ps after its target" $ring_late]

check_register_clocks

# The leaves are sized for slew as they are built, so the tree stage resizes no clock buffer.
set clock_drive_rounds 0
