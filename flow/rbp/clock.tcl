# Top clock trees

# The partitions' clock pins come off core_clk while the top's own tree is built, so that the
# tree builder neither pads the top's registers to the views' clock tree figures nor drives
# a partition's whole clock net (785 fF on a slice, 1,356 fF on XTA in the placed views) with
# a leaf buffer. Each pin then gets a strong buffer of its own beside it, hung on the top's
# tree where that buffer's output meets the partition's target arrival.
source flow/lib/clock_taps.tcl
set detached [detach_macro_clocks {{rqs core_clk {}} {xta core_clk {}}}]

# top tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr root_only -no_insertion_delay
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean core_clk arrival (ps) at the given register clock pins, or at every one
proc mean_register_arrival {{pins {}}} {
  if {[llength $pins] == 0} {
    set pins [sta::all_registers -clock_pins]
  }
  set total 0.0
  set count 0
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk" && $arrival ne "INF"} {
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

# free leaves
# The tree builder leaves the registers on the free tree about 170 ps ahead of those behind
# the gates, whose own trees are three or four levels deep. Each free leaf's registers move
# behind a buffer chain of their own, grown until they reach the gated registers' mean. The
# gates keep their place on the tree, so the delay goes below the root and not below them.
set db_block [ord::get_db_block]
set free_leaves {}
dict for {net_name unused} [buffered_tree [$db_block findNet core_clk]] {
  if {[driver_of [$db_block findNet $net_name]] eq ""} {
    continue
  }
  set pins {}
  set clock_terms {}
  foreach iterm [[$db_block findNet $net_name] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins [sta_pin $iterm]
      lappend clock_terms $iterm
    }
  }
  if {[llength $pins] > 0} {
    lappend free_leaves $net_name $pins $clock_terms
  }
}
set free_pins {}
foreach {net_name pins clock_terms} $free_leaves {
  lappend free_pins {*}$pins
}
set gated_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {$pin ni $free_pins} {
    lappend gated_pins $pin
  }
}
set gated_mean [mean_register_arrival $gated_pins]
puts [format "registers: %d free at %.1f ps, %d gated at %.1f ps" [llength $free_pins] [mean_register_arrival $free_pins] [llength $gated_pins] $gated_mean]
set index 0
foreach {net_name pins clock_terms} $free_leaves {
  set leaf [$db_block findNet $net_name]
  lassign [[driver_of $leaf] getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name -load_pins $pins -location $location \
    -buffer_name clock_pad_$index -net_name clock_pad_$index
  set first [driver_of [[lindex $clock_terms 0] getNet]]
  estimate_parasitics -placement
  set stages 1
  while {[mean_register_arrival $pins] < $gated_mean - 15.0 && $stages < 12} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin [$first findITerm A]] -location $location \
      -buffer_name clock_pad_$index -net_name clock_pad_$index
    set first [driver_of [[$first findITerm A] getNet]]
    estimate_parasitics -placement
    incr stages
  }
  puts [format "  %s: %d registers behind %d buffers, %.1f ps" $net_name [llength $pins] $stages [mean_register_arrival $pins]]
  incr index
}

# Internal insertion delay of a partition's view (ps)
# A placed partition has an ideal clock, so its view's arcs start at its clock pin and the
# pin must match the top's registers. A view with a built tree carries the tree's delay in
# its arcs, and the pin comes that much earlier.
proc view_insertion {master} {
  if {[string index $::env(ABSTRACT_STAGE) 0] < 4} {
    return 0.0
  }
  set file [open $::views_dir/${master}_[lindex $::corners 0].lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> delay]} {
    error "no max_clock_tree_path in the $master view"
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

proc connect_supplies {inst} {
  set db_block [ord::get_db_block]
  foreach power [$inst getITerms] {
    set type [[$power getMTerm] getSigType]
    if {$type eq "POWER"} {
      $power connect [$db_block findNet VDD]
    } elseif {$type eq "GROUND"} {
      $power connect [$db_block findNet VSS]
    }
  }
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
# and every net on the way from the nearest of them up to the root. Returns how late the
# latest tap comes after its target (ps).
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
      if {$driver eq "" || [string match clock_pad_* [$driver getName]] || [string match clock_trunk_* [$driver getName]] \
          || [string match clock_delay_* [$driver getName]]} {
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
      if {[dict exists $tree [$net getName]] && [driver_of $net] ne "" && $net ni $candidates} {
        lappend candidates $net
      }
    }
    set best ""
    set best_error ""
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
puts [format "latest partition tap: %.1f ps after its target" $late]
estimate_parasitics -placement
