# Scan flops and chains

# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on the scan enable net. The
# reset synchronizer's flops have an asynchronous reset, which no scan flop of the kit has, so
# they stay as they are and scan mode bypasses them. Until the chains are stitched each scan
# input takes its own flop's output, so that every endpoint is timed when the constraints are
# checked ahead of placement.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
      lappend flops [list $inst [[ord::get_db] findMaster SDFH${drive}_$suffix]]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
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

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc has_net {iterm} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && $net ne ""}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_centre {name} {
  return [centre [[ord::get_db_block] findBTerm $name]]
}

# The clock port behind a flop, through buffers, inverters and clock gates, so that a gated
# flop belongs to the domain of its gate's clock.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found behind [$inst getName]/CLK"
}

# The flops whose D a flop reaches through at most three cells, such as a synchronizer's
# reset gating, or through as many as the level sets in scan_pair_levels
proc next_flops {inst} {
  set found {}
  set frontier [list [[$inst findITerm QN] getNet]]
  set levels [expr {[info exists ::scan_pair_levels] ? $::scan_pair_levels : 3}]
  for {set depth 0} {$depth < $levels && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        if {[string match SDF* [[$cell getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && $cell ni $found} {
            lappend found $cell
          }
        } elseif {![[$cell getMaster] isBlock]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [has_net $output]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# A synchronizer's first stage may feed only its second stage. The pairs go to ::scan_pairs,
# and the second stages come back as a dict.
proc find_scan_pairs {scan_flops} {
  set ::scan_pairs [dict create]
  set followers [dict create]
  foreach inst $scan_flops {
    if {[string match *sync_stage1* [$inst getName]]} {
      set next [next_flops $inst]
      if {[llength $next] != 1} {
        error "[$inst getName] reaches [llength $next] flops, not only its second stage"
      }
      dict set ::scan_pairs [$inst getName] [[lindex $next 0] getName]
      dict set followers [[lindex $next 0] getName] 1
    }
  }
  return $followers
}

# The order is a serpentine over horizontal strips, out on the even strips and back on the odd
# ones, so that the path closes on itself. It is opened where the scan pins lie nearest, which
# keeps the head and the tail beside them. Each member is {x y flops}.
proc chain_order {members head_port tail_port} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 0]
    lappend ys [lindex $member 1]
  }
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
  # A strip of sqrt(3 A / n) balances the hop along a strip against the spread across it.
  set strip [expr {sqrt(3.0 * $width * $height / [llength $members])}]
  set strips [expr {max(2, 2 * int(ceil($height / $strip / 2.0)))}]
  set strip [expr {double($height) / $strips}]

  set rows [dict create]
  for {set s 0} {$s < $strips} {incr s} {
    dict set rows $s {}
  }
  foreach member $members {
    dict lappend rows [expr {min($strips - 1, int(([lindex $member 1] - $y0) / $strip))}] $member
  }
  set visit {}
  for {set s 0} {$s < $strips} {incr s 2} {
    lappend visit $s
  }
  for {set s [expr {$strips - 1}]} {$s > 0} {incr s -2} {
    lappend visit $s
  }
  set loop {}
  set westward 1
  foreach s $visit {
    set sorted [lsort -real -index 0 [dict get $rows $s]]
    if {$westward} {
      set sorted [lreverse $sorted]
    }
    lappend loop {*}$sorted
    set westward [expr {!$westward}]
  }

  set head [port_centre $head_port]
  set tail [port_centre $tail_port]
  set count [llength $loop]
  set best 0
  set best_cost ""
  for {set i 0} {$i < $count} {incr i} {
    set first [lindex $loop $i]
    set last [lindex $loop [expr {($i + $count - 1) % $count}]]
    set cost [expr {[distance $head $first] + [distance $last $tail] - [distance $last $first]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $i
      set best_cost $cost
    }
  }
  set order {}
  foreach member [concat [lrange $loop $best end] [lrange $loop 0 [expr {$best - 1}]]] {
    lappend order {*}[lindex $member 2]
  }
  return $order
}

# The RTL ties each scan output low, and synthesis drives the port from the tie through a
# buffer. The port moves onto the chain's tail net, and the buffer and a tie that then drives
# nothing go, because buffer_ports gives the port a buffer of its own as it does every output.
proc scan_tail {port net} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set port_net [$term getNet]
  set driver [driver_iterm $port_net]
  if {$driver eq ""} {
    error "$port has no driver"
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if {![string match BUF* [[$buffer getMaster] getName]] || ![has_net $input]} {
    error "$port is driven by [$buffer getName] ([[$buffer getMaster] getName]), not by a buffer"
  }
  set tie_net [$input getNet]
  set tie [driver_iterm $tie_net]
  if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "$port is already driven by logic, not by a tie"
  }
  if {[llength [$port_net getITerms]] != 1 || [llength [$port_net getBTerms]] != 1} {
    error "the net of $port has other pins"
  }
  odb::dbInst_destroy $buffer
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
  $term disconnect
  odb::dbNet_destroy $port_net
  $term connect $net
}

# Each chain takes the scan flops of one clock domain. A synchronizer's first stage may feed
# only its second stage, so the second stage follows it in the chain and no chain ends on a
# first stage. The pairs are kept in ::scan_pairs for scan_check.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }

  set followers [find_scan_pairs $scan_flops]

  # A unit is one flop, or a first stage with its second stage, and sits where its first flop is.
  set chain_of_domain [dict create]
  foreach {chain clock} $chains {
    dict set chain_of_domain $clock $chain
  }
  set units [dict create]
  foreach inst $scan_flops {
    if {[dict exists $followers [$inst getName]]} {
      continue
    }
    set domain [clock_root $inst]
    if {![dict exists $chain_of_domain $domain]} {
      error "[$inst getName] is clocked from $domain, which has no chain"
    }
    set unit [list $inst]
    if {[dict exists $::scan_pairs [$inst getName]]} {
      set second [$block findInst [dict get $::scan_pairs [$inst getName]]]
      if {[clock_root $second] ne $domain} {
        error "[$inst getName] and [$second getName] lie in different domains"
      }
      lappend unit $second
    }
    dict lappend units $domain [list {*}[centre $inst] $unit]
  }

  set enable [[$block findBTerm scan_en] getNet]
  dict for {domain chain} $chain_of_domain {
    set head_port "scan_in\[$chain\]"
    set tail_port "scan_out\[$chain\]"
    set net [[$block findBTerm $head_port] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_head_$chain]
      [$block findBTerm $head_port] connect $net
    }
    if {![dict exists $units $domain]} {
      error "scan chain $chain: no scan flops on $domain"
    }
    set order [chain_order [dict get $units $domain] $head_port $tail_port]
    foreach inst $order {
      foreach pin {SI SE} {
        if {[has_net [$inst findITerm $pin]]} {
          [$inst findITerm $pin] disconnect
        }
      }
      [$inst findITerm SI] connect $net
      [$inst findITerm SE] connect $enable
      set net [[$inst findITerm QN] getNet]
    }
    scan_tail $tail_port $net
    puts "scan: chain $chain on $domain, [llength $order] flops"
  }
}

# Each chain is walked back from its scan output over the placed cells, repair buffers
# included, and must reach its scan input through flops of its own domain, with every
# synchronizer first stage followed by its second stage and a buffer at each end. Stitch
# length is the Manhattan distance between successive cell centres. The table goes to
# REPORT and the flop order, head first, to ORDER.
proc scan_check {chains report_file order_file} {
  set block [ord::get_db_block]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set report [open $report_file w]
  set order_out [open $order_file w]
  puts $report [format "%-6s %-9s %7s %10s %12s %11s  %s" chain domain flops inverting stitch_um longest_um "head .. tail"]
  set total_flops 0
  set total_length 0.0
  foreach {chain domain} $chains {
    set tail_port "scan_out\[$chain\]"
    set head_port "scan_in\[$chain\]"
    set net [[$block findBTerm $tail_port] getNet]
    set port_driver [driver_iterm $net]
    if {$port_driver eq "" || ![regexp {^(BUF|HB)} [[[$port_driver getInst] getMaster] getName]]} {
      error "$tail_port is not driven by a buffer"
    }
    set previous [port_centre $tail_port]
    set flops {}
    set inverters 0
    set length 0
    set longest 0
    while {1} {
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      set here [centre $cell]
      set hop [distance $previous $here]
      set length [expr {$length + $hop}]
      set longest [expr {max($longest, $hop)}]
      set previous $here
      if {[string match SDF* $master]} {
        if {[clock_root $cell] ne $domain} {
          error "chain $chain holds [$cell getName] from another domain"
        }
        lappend flops $cell
        set net [[$cell findITerm SI] getNet]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        if {[string match INV* $master]} {
          incr inverters
        }
        set net [[$cell findITerm A] getNet]
      } else {
        error "chain $chain passes through [$cell getName] ($master)"
      }
      if {$net eq "NULL"} {
        error "chain $chain is open at [$cell getName]"
      }
    }
    set heads [$net getBTerms]
    if {[llength $heads] != 1 || [[lindex $heads 0] getName] ne $head_port} {
      error "chain $chain does not start at $head_port"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          error "$head_port is not buffered"
        }
      }
    }
    set hop [distance $previous [port_centre $head_port]]
    set length [expr {$length + $hop}]
    set longest [expr {max($longest, $hop)}]

    set flops [lreverse $flops]
    set index 0
    foreach inst $flops {
      set name [$inst getName]
      if {[dict exists $::scan_pairs $name]} {
        set next [lindex $flops [expr {$index + 1}]]
        if {$next eq "" || [$next getName] ne [dict get $::scan_pairs $name]} {
          error "$name is not followed by its second stage in chain $chain"
        }
      }
      puts $order_out "$chain $name"
      incr index
    }
    puts $report [format "%-6d %-9s %7d %10s %12.1f %11.1f  %s" $chain $domain [llength $flops] \
      [expr {$inverters % 2 ? "yes" : "no"}] [ord::dbu_to_microns $length] [ord::dbu_to_microns $longest] \
      "[[lindex $flops 0] getName] .. [[lindex $flops end] getName]"]
    incr total_flops [llength $flops]
    set total_length [expr {$total_length + [ord::dbu_to_microns $length]}]
  }
  puts $report [format "%-6s %-9s %7d %10s %12.1f" all "" $total_flops "" $total_length]
  puts $report "synchronizer first stages, each followed by its second stage: [dict size $::scan_pairs]"
  close $order_out
  close $report
  if {$total_flops != $scan_flops} {
    error "chains hold $total_flops of $scan_flops scan flops"
  }
  puts [exec cat $report_file]
}

# Index of the entry of ITEMS nearest to POINT; each entry holds x and y from position FIRST
proc nearest {point items first} {
  set best 0
  set best_distance ""
  set index 0
  foreach item $items {
    set d [distance $point [lrange $item $first [expr {$first + 1}]]]
    if {$best_distance eq "" || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

# Once the trees are built, each chain is stitched again in falling order of clock arrival,
# so that every shift path runs from a later clock to an earlier one and needs no hold
# buffers. Flops on one leaf net stay together, nearest first. The chain keeps its port
# buffers, and repair buffers left driving nothing go.
proc scan_restitch_by_clock {chains band_ps} {
  set block [ord::get_db_block]
  set chain_of_domain [dict create]
  foreach {chain clock} $chains {
    dict set chain_of_domain $clock $chain
  }

  # units: a flop, or a synchronizer's first stage with its second stage
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }
  set followers [find_scan_pairs $scan_flops]
  set groups [dict create]
  foreach inst $scan_flops {
    if {[dict exists $followers [$inst getName]]} {
      continue
    }
    set domain [clock_root $inst]
    set unit [list $inst]
    if {[dict exists $::scan_pairs [$inst getName]]} {
      lappend unit [$block findInst [dict get $::scan_pairs [$inst getName]]]
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    if {![string is double -strict $arrival]} {
      set arrival 0.0
    }
    dict lappend groups [list $domain $leaf] [list {*}[centre $inst] $arrival $unit]
  }

  set enable [[$block findBTerm scan_en] getNet]
  dict for {domain chain} $chain_of_domain {
    lassign [chain_ends $chain] head_buffer start_net tail_input

    # Leaves in bands of falling mean arrival, each band walked nearest leaf first. A hop
    # inside a band may climb by up to a band, which the flop's clock to output covers.
    set leaves {}
    dict for {key members} $groups {
      if {[lindex $key 0] ne $domain} {
        continue
      }
      set sum 0.0
      set x 0.0
      set y 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 2]}]
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
      }
      set count [llength $members]
      lappend leaves [list [expr {$sum / $count}] [expr {$x / $count}] [expr {$y / $count}] $members]
    }
    set bands [dict create]
    foreach leaf [lsort -real -decreasing -index 0 $leaves] {
      dict lappend bands [expr {int(floor([lindex $leaf 0] / $band_ps))}] $leaf
    }
    set order {}
    set here [centre $head_buffer]
    foreach band [lsort -integer -decreasing [dict keys $bands]] {
      set pending [dict get $bands $band]
      while {[llength $pending] > 0} {
        set index [nearest $here $pending 1]
        set members [lindex $pending $index 3]
        set pending [lreplace $pending $index $index]
        while {[llength $members] > 0} {
          set pick [nearest $here $members 0]
          set member [lindex $members $pick]
          set members [lreplace $members $pick $pick]
          set here [lrange $member 0 1]
          lappend order {*}[lindex $member 3]
        }
      }
    }

    stitch_chain $order $start_net $tail_input $enable
    puts "scan: chain $chain on $domain stitched again by clock arrival, [llength $order] flops"
  }
  remove_unloaded_buffers
}

# Once the trees are built, each chain follows its clock tree, a depth-first walk that takes
# the nearest branch first. Flops on one leaf net stay together, and neighbours in the chain
# share the tree down to the last branch between them, which keeps the early and late
# derates on the shift path to the few cells below that branch. Stitched by clock arrival,
# neighbours had shared no more than the tree's root (CRPR 4 ps against 42 ps of derated
# skew), and a thousand of XTA's shift paths took delay cells.
proc scan_restitch_by_tree {chains} {
  set block [ord::get_db_block]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }
  set followers [find_scan_pairs $scan_flops]

  # tree: each clock cell under the one that drives it, each unit under its leaf driver
  array unset ::tree_children
  array unset ::tree_units
  array unset ::tree_centre
  foreach inst $scan_flops {
    if {[dict exists $followers [$inst getName]]} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $::scan_pairs [$inst getName]]} {
      lappend unit [$block findInst [dict get $::scan_pairs [$inst getName]]]
    }
    set parent [clock_root $inst]
    foreach node [clock_path $inst] {
      if {![info exists ::tree_children($parent)] || [lsearch -exact $::tree_children($parent) $node] < 0} {
        lappend ::tree_children($parent) $node
      }
      set parent $node
    }
    lappend ::tree_units($parent) [list {*}[centre $inst] $unit]
  }

  set enable [[$block findBTerm scan_en] getNet]
  foreach {chain clock} $chains {
    lassign [chain_ends $chain] head_buffer start_net tail_input
    set order {}
    tree_walk $clock [centre $head_buffer] order
    stitch_chain $order $start_net $tail_input $enable
    puts "scan: chain $chain on $clock stitched again along its clock tree, [llength $order] flops"
  }
  remove_unloaded_buffers
}

# Clock cells from the clock port down to a flop's clock pin
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $path
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set net [[$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  error "no clock port found behind [$inst getName]/CLK"
}

# Mean position of the units below a tree node
proc tree_centre {node} {
  if {[info exists ::tree_centre($node)]} {
    return $::tree_centre($node)
  }
  set x 0.0
  set y 0.0
  set count 0
  if {[info exists ::tree_units($node)]} {
    foreach unit $::tree_units($node) {
      set x [expr {$x + [lindex $unit 0]}]
      set y [expr {$y + [lindex $unit 1]}]
      incr count
    }
  }
  if {[info exists ::tree_children($node)]} {
    foreach child $::tree_children($node) {
      lassign [tree_centre $child] child_x child_y child_count
      set x [expr {$x + $child_x * $child_count}]
      set y [expr {$y + $child_y * $child_count}]
      incr count $child_count
    }
  }
  if {$count > 0} {
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
  }
  set ::tree_centre($node) [list $x $y $count]
  return $::tree_centre($node)
}

# Depth-first walk below NODE from the point HERE, nearest unit or branch first
proc tree_walk {node here order_var} {
  upvar $order_var order
  set pending {}
  if {[info exists ::tree_units($node)]} {
    foreach unit $::tree_units($node) {
      lappend pending [list {*}[lrange $unit 0 1] unit [lindex $unit 2]]
    }
  }
  if {[info exists ::tree_children($node)]} {
    foreach child $::tree_children($node) {
      lassign [tree_centre $child] x y count
      if {$count > 0} {
        lappend pending [list $x $y branch $child]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pick [nearest $here $pending 0]
    lassign [lindex $pending $pick] x y kind item
    set pending [lreplace $pending $pick $pick]
    if {$kind eq "unit"} {
      lappend order {*}$item
      set here [list $x $y]
    } else {
      set here [tree_walk $item $here order]
    }
  }
  return $here
}

# Ends of a chain: the buffer after its scan input with its output net, and the input of the
# buffer before its scan output
proc chain_ends {chain} {
  set block [ord::get_db_block]
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head_buffer ""
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal]} {
      set head_buffer [$iterm getInst]
    }
  }
  set tail_driver [driver_iterm [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$head_buffer eq "" || $tail_driver eq ""} {
    error "scan chain $chain has no port buffers"
  }
  return [list $head_buffer [[$head_buffer findITerm Y] getNet] [[$tail_driver getInst] findITerm A]]
}

# Chain ORDER from START_NET to TAIL_INPUT, every flop shifting when ENABLE is high
proc stitch_chain {order start_net tail_input enable} {
  foreach inst $order {
    foreach pin {SI SE} {
      if {[has_net [$inst findITerm $pin]]} {
        [$inst findITerm $pin] disconnect
      }
    }
  }
  $tail_input disconnect
  set net $start_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable
    set net [[$inst findITerm QN] getNet]
  }
  $tail_input connect $net
}

# buffers that drive nothing now
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
        set again 1
      }
    }
  }
  puts "scan: $removed buffers left without loads removed"
}
