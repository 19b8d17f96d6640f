# Bookkeeping of the routed ECO round

# Every cell's master and place, and every signal net's connections
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [net_connections $net]
  }
  return [list $cells $nets]
}

proc net_connections {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

# Legalize new and resized cells alone. Every other cell is locked, because the router keeps
# its wires only where its pins stay put.
proc eco_place {snapshot} {
  set cells [lindex $snapshot 0]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco placement: [llength $locked] cells held in place"
}

# Nets whose connections changed, or that reach a cell that is new, resized or moved
proc eco_changed_nets {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set changed [dict create]
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $place} {
      continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_connections $net]} {
      dict set changed $name $net
    }
  }
  puts "eco: $touched cells added or changed, [dict size $changed] nets to route again"
  return [dict values $changed]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The router can stop at a pin without an access point (DRT-1231) on a net that the round did
# not touch. That net loses its wires too, and the router runs again.
proc eco_detailed_route {report attempts} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      # XTA's round, after a DRT-1231 retry, left 1,569 markers that 60 iterations did not
      # move. The nets in them are routed again from their guides.
      set marked [marked_nets $report]
      if {[llength $marked] == 0} {
        return
      }
      if {$attempt >= $attempts} {
        error "detailed routing left markers on [llength $marked] nets (see $report)"
      }
      puts "detailed routing left markers on [llength $marked] nets, routing them again"
      destroy_wires $marked
      continue
    }
    set nets {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $log] {
      foreach word [regexp -all -inline {[^\s,;()]+} $line] {
        set net [find_net_or_pin_net $word]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
    }
    if {$attempt >= $attempts || [llength $nets] == 0} {
      error "detailed routing failed: $message"
    }
    puts "detailed routing stopped at [llength $nets] pins without access (DRT-1231), routing their nets again"
    destroy_wires $nets
  }
}

# Signal nets named in a router marker report
proc marked_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set in [open $report]
  while {[gets $in line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets $name $net
      }
    }
  }
  close $in
  return [dict values $nets]
}

proc find_net_or_pin_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set slash [string last / $name]
  if {$slash > 0} {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

# Fill and decaps. Each threshold flavour has its own implant layer, so each needs fillers of
# its own.
proc place_fill {} {
  set fillers {}
  foreach tag {R L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${master}_ASAP7_75t_$tag
    }
  }
  filler_placement $fillers
}
