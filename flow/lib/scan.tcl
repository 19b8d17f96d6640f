# Scan flops and chains

# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on the scan enable net. The
# synchronizer's asynchronous-reset flops have no scan twin and stay as they are. Until the
# chains are stitched each scan input takes its own flop's output, so that every endpoint is
# timed when the constraints are checked ahead of placement.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix]} {
      lappend flops [list $inst [[ord::get_db] findMaster SDFH${drive}_$suffix]]
    }
  }
  foreach pair $flops {
    lassign $pair inst scan_master
    if {$scan_master eq "NULL"} {
      error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    if {[dict get $nets QN] eq "NULL"} {
      [$flop findITerm QN] connect [odb::dbNet_create $block "scan_loop_$name"]
    }
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect $enable
  }
  puts "scan: [llength $flops] flops swapped to scan flops"
}

# The clock port behind a register's clock net, through clock gates and buffers
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc pin_location {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The entry of a chain's order nearest to a point, skipping names that match a pattern
proc nearest_entry {order x y {skip ""}} {
  set best -1
  set best_distance 0
  set index 0
  foreach entry $order {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {($skip eq "" || ![string match $skip [[lindex $entry 0] getName]]) && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Each chain takes the scan flops of one clock in a serpentine over bands of rows, and starts
# and ends on the flops nearest its scan_in and scan_out pins, so that the pin paths stay short
# in functional mode. The chain never ends on a synchronizer's first stage, whose output would
# then leave the block unsynchronized. Its scan_out pin moves from the tie to the last flop.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set band [expr {10 * $::row_height}]
  set domain_flops [dict create]
  set ports [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $ports $key]} {
      dict set ports $key [clock_port $clock_net]
    }
    lassign [$inst getLocation] x y
    dict lappend domain_flops [dict get $ports $key] [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  set stitched 0
  foreach {chain clock} $chains {
    if {![dict exists $domain_flops $clock]} {
      error "scan chain $chain: no scan flops on $clock"
    }
    set rows [dict create]
    foreach entry [dict get $domain_flops $clock] {
      dict lappend rows [expr {int([lindex $entry 2] / $band)}] $entry
    }
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
      set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -real $direction -index 1 [dict get $rows $row]]
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set first [nearest_entry $order {*}[pin_location $scan_in]]
    set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
    set last [nearest_entry [lrange $order 1 end] {*}[pin_location $scan_out] *sync_stage1*]
    if {$last < 0} {
      error "scan chain $chain: no flop to end on"
    }
    incr last
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set net [$scan_in getNet]
    foreach entry $order {
      set flop [lindex $entry 0]
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
        $output connect $net
      }
    }
    $scan_out disconnect
    $scan_out connect $net
    incr stitched [llength $order]
    puts "scan: chain $chain on $clock, [llength $order] flops"
  }

  # Flops of no chain would be left out of test.
  set total 0
  dict for {clock flops} $domain_flops {
    incr total [llength $flops]
  }
  if {$stitched != $total} {
    error "scan: $stitched of $total scan flops are on a chain"
  }
}
