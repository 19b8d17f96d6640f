# Clock edits of the routed ECO round

proc db_iterm {pin} {
  return [sta::sta_to_db_pin $pin]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Clock leaves: nets from a buffer to register clock pins
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [[db_iterm $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [$net getName] $net
    }
  }
  return [dict values $leaves]
}

proc worst_sink_slew_ps {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# A leaf whose sinks see more than target_ps is split among copies of its driver on the same
# parent net, each placed among the sinks that it takes over. The sinks are cut into groups
# along the leaf's longer side, and the driver keeps the group nearest to it. Copies keep the
# tree's depth, so the latency moves by the change of slew alone. At global route the new nets
# are left unestimated (estimate 0), since the estimator there needs a route for them first.
proc split_clock_leaves {target_ps {estimate 1}} {
  set block [ord::get_db_block]
  set count 0
  set split 0
  set edited {}
  foreach net [clock_leaves] {
    set slew [worst_sink_slew_ps $net]
    if {$slew <= $target_ps} {
      continue
    }
    set driver [net_driver $net]
    set driver_inst [$driver getInst]
    set parent [[$driver_inst findITerm A] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[inst_centre [$iterm getInst]]]
      }
    }
    set groups [expr {min(4, int(ceil($slew / $target_ps)), [llength $sinks] / 2)}]
    if {$groups < 2 || $parent eq "NULL"} {
      puts [format "clock leaf %s: %.0f ps at %d sinks, left as it is" [$net getName] $slew [llength $sinks]]
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set chunks {}
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
      lappend chunks [lrange $sinks $first [expr {$first + $size - 1}]]
    }

    # the driver keeps the nearest group
    lassign [inst_centre $driver_inst] driver_x driver_y
    set nearest 0
    set best ""
    set centres {}
    foreach chunk $chunks {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $chunk {lindex $sink 1}]] / double([llength $chunk]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $chunk {lindex $sink 2}]] / double([llength $chunk]))}]
      lappend centres [list $x $y]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest [expr {[llength $centres] - 1}]
      }
    }

    set master [$driver_inst getMaster]
    set changed [list $net $parent]
    for {set index 0} {$index < [llength $chunks]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      lassign [lindex $centres $index] x y
      set copy [odb::dbInst_create $block $master clock_split_$count]
      $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $copy setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block clock_split_net_$count]
      $leaf setSigType CLOCK
      [$copy findITerm A] connect $parent
      [$copy findITerm Y] connect $leaf
      foreach sink [lindex $chunks $index] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      lappend changed $leaf
      incr count
    }
    if {$estimate} {
      estimate_nets $changed
    }
    lappend edited {*}$changed
    incr split
    puts [format "clock leaf %s: %.0f ps at %d sinks, split in %d" [$net getName] $slew [llength $sinks] [llength $chunks]]
  }
  puts "clock leaves: $split split, $count leaf buffers added"
  return $edited
}

# Netlist edits made through odb leave the estimator's list of changed nets pending, and the
# next repair command stops on it (EST-0104). So every net is estimated again, the extracted
# parasitics are read back over them, and the edited nets get their estimates once more.
proc refresh_parasitics {nets} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/5_route.spef
  }
  estimate_nets $nets
}

# Registers on port paths, by instance name. Scan enable and scan mode are left out, since
# sign-off holds them by case analysis in the functional mode.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $registers
}

# The net that a clock gate drives, above the buffers of the tree
proc gated_root {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {![string match BUF* $master] || $input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# Port registers' offsets from the clock's mean arrival, per gated root (or per leaf net) and
# corner: {net {corner {earliest latest}}}, in ps
proc port_offsets {clock {grouping root}} {
  set latencies [dict get [::clock_arrival::latencies] $clock]
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} $latencies {
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0) + $time}]
    }
  }
  set registers [port_registers]
  set offsets [dict create]
  dict for {pin corners} $latencies {
    set name [get_full_name $pin]
    if {![dict exists $registers [file dirname $name]]} {
      continue
    }
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set root [expr {$grouping eq "root" ? [gated_root [$iterm getNet]] : [$iterm getNet]}]
    if {$root eq "NULL"} {
      continue
    }
    dict for {corner time} $corners {
      set offset [expr {($time - [dict get $sums $corner] / [dict get $counts $corner]) * 1e12}]
      set key [list [$root getName] $corner]
      if {[dict exists $offsets {*}$key]} {
        lassign [dict get $offsets {*}$key] low high
        dict set offsets {*}$key [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
      } else {
        dict set offsets {*}$key [list $offset $offset]
      }
    }
  }
  return $offsets
}

# A gated branch whose port registers come earlier than window_ps before the mean gets a
# buffer between its clock gate and the tree below, one at a time while every register of
# the branch stays within the window. With grouping leaf, the same is done for single leaves,
# where the registers of one branch spread wider than the window.
proc delay_early_port_branches {clock window_ps cell rounds {grouping root}} {
  set block [ord::get_db_block]
  set prefix [expr {$grouping eq "root" ? "port_clock_delay" : "port_leaf_delay"}]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set inserted 0
    dict for {root corners} [port_offsets $clock $grouping] {
      set early 0
      set room 1
      dict for {corner range} $corners {
        lassign $range low high
        if {$low < -$window_ps} {
          set early 1
        }
        if {$high > $window_ps / 2.0} {
          set room 0
        }
      }
      if {!$early} {
        continue
      }
      if {!$room} {
        puts "port registers under $root: early, but the branch has no room to move later"
        continue
      }
      set net [$block findNet $root]
      set gate [[net_driver $net] getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name ${prefix}_$added \
        -net_name ${prefix}_net_$added -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      puts "port registers under $root: early by more than $window_ps ps, one $cell added"
      incr added
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
  dict for {root corners} [port_offsets $clock $grouping] {
    dict for {corner range} $corners {
      lassign $range low high
      if {$low < -$window_ps || $high > $window_ps} {
        puts [format "port registers under %s at %s: %.0f to %.0f ps from the mean" $root $corner $low $high]
      }
    }
  }
  return $added
}

# A leaf whose port registers come later than window_ps after the mean arrival gets a
# stronger driver, where its driver is a weaker buffer than cell.
proc speed_late_port_leaves {clock window_ps cell} {
  set block [ord::get_db_block]
  set strength [regexp -inline {x[0-9]+} $cell]
  set resized 0
  dict for {name corners} [port_offsets $clock leaf] {
    set late 0
    dict for {corner range} $corners {
      if {[lindex $range 1] > $window_ps} {
        set late 1
      }
    }
    if {!$late} {
      continue
    }
    set driver [[net_driver [$block findNet $name]] getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] || [string range [regexp -inline {x[0-9]+} $master] 1 end] >= [string range $strength 1 end]} {
      puts "port registers on $name: late, and its driver $master is kept"
      continue
    }
    replace_cell [sta::find_instance [$driver getName]] $cell
    puts "port registers on $name: later than $window_ps ps after the mean, $master replaced by $cell"
    incr resized
  }
  return $resized
}

# A leaf whose port registers come later than window_ps after the mean takes its driver and
# the gate or buffer ahead of it in the fastest threshold flavour. The swap keeps each cell's
# layout and pins, so no wire changes. Returns the number of cells swapped.
proc swap_late_port_leaves {clock window_ps} {
  set block [ord::get_db_block]
  set swapped 0
  dict for {name corners} [port_offsets $clock leaf] {
    set late -1e9
    dict for {corner range} $corners {
      set late [expr {max($late, [lindex $range 1])}]
    }
    if {$late <= $window_ps} {
      continue
    }
    set driver [net_driver [$block findNet $name]]
    set cells [list [$driver getInst]]
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [net_driver [$input getNet]] ne "NULL"} {
      lappend cells [[net_driver [$input getNet]] getInst]
    }
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG)\S*_ASAP7_75t_(L|R)$} $master]} {
        continue
      }
      set fast [[ord::get_db] findMaster [regsub {_(L|R)$} $master _SL]]
      if {$fast eq "NULL"} {
        continue
      }
      replace_cell [sta::find_instance [$inst getName]] [$fast getName]
      incr swapped
    }
    puts [format "port registers on %s: up to %.1f ps after the mean, leaf cells in SLVT" $name $late]
  }
  return $swapped
}

# Port registers later than window_ps after the mean move to a new leaf buffer one level up
# the tree, a copy of their leaf's driver on the net that feeds the leaf's own parent buffer.
# That takes one buffer stage out of their latency. Leaves hanging straight off a clock gate
# stay, since the registers would lose their gating.
proc tap_late_port_registers {clock window_ps} {
  set block [ord::get_db_block]
  set latencies [dict get [::clock_arrival::latencies] $clock]
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} $latencies {
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0) + $time}]
    }
  }
  set registers [port_registers]
  set late [dict create]
  dict for {pin corners} $latencies {
    set name [get_full_name $pin]
    if {![dict exists $registers [file dirname $name]]} {
      continue
    }
    set worst -1e9
    dict for {corner time} $corners {
      set worst [expr {max($worst, ($time - [dict get $sums $corner] / [dict get $counts $corner]) * 1e12)}]
    }
    set iterm [db_iterm $pin]
    if {$worst > $window_ps && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict lappend late [[$iterm getNet] getName] $iterm
    }
  }

  set count 0
  set index [next_index clock_early_tap_]
  set edited {}
  dict for {name iterms} $late {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "late port registers on $name: the leaf has no buffer driver, left"
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set parent_driver [expr {$parent eq "NULL" ? "NULL" : [net_driver $parent]}]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
      puts "late port registers on $name: the leaf's parent is not a buffer, left"
      continue
    }
    set grandparent [[[$parent_driver getInst] findITerm A] getNet]
    set xs [lmap iterm $iterms {lindex [inst_centre [$iterm getInst]] 0}]
    set ys [lmap iterm $iterms {lindex [inst_centre [$iterm getInst]] 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set master [[$driver getInst] getMaster]
    set tap [odb::dbInst_create $block $master clock_early_tap_$index]
    $tap setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $tap setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clock_early_tap_net_$index]
    $leaf setSigType CLOCK
    [$tap findITerm A] connect $grandparent
    [$tap findITerm Y] connect $leaf
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf
    }
    lappend edited $net $grandparent $leaf
    incr count
    incr index
    puts "late port registers on $name: [llength $iterms] moved to a tap one level up"
  }
  puts "late port registers: $count taps added"
  return $edited
}

# A register clock pin over limit_ps of slew on a net that also drives clock buffers moves to
# the output net of the nearest of those buffers. Returns the number of pins moved.
proc move_slow_register_clocks {limit_ps} {
  set moved 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit_ps} {
      continue
    }
    set iterm [db_iterm $pin]
    if {$iterm eq "NULL" || ![regexp {DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    lassign [inst_centre [$iterm getInst]] x y
    set nearest ""
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isInputSignal] || ![string match BUF* [$master getName]]} {
        continue
      }
      set output [[$load getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [inst_centre [$load getInst]] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$output getNet] [[$load getInst] getName]]
      }
    }
    if {$nearest eq ""} {
      puts [format "clock pin %s: %.1f ps on a leaf, left" [get_full_name $pin] $slew]
      continue
    }
    lassign $nearest distance leaf buffer
    $iterm disconnect
    $iterm connect $leaf
    puts [format "clock pin %s: %.1f ps on %s, moved to %s (%.1f um away)" [get_full_name $pin] $slew \
      [$net getName] $buffer [ord::dbu_to_microns $distance]]
    incr moved
  }
  return $moved
}
