# Pin placement along one edge, in the order given

set pin_length 0.24

# Ports of a bus are kept in bit order, so each group reads as it does in the RTL.
proc ports_with_prefix {prefix} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[string match "$prefix*" $name] && [$term getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc in_intervals {value intervals} {
  foreach interval $intervals {
    if {$value >= [lindex $interval 0] && $value <= [lindex $interval 1]} {
      return 1
    }
  }
  return 0
}

# Spread the ports evenly from start to end (microns along the edge), cycling over the layers.
# A position that lies in one of a layer's blocked intervals goes to the next layer instead.
proc place_edge_pins {edge ports layers start end blocked} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [ord::get_die_area]
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / double($count)}]
  set window [expr {max(abs($step), 3.0)}]
  array set used {}
  set index 0
  foreach port $ports {
    set target [expr {$start + ($index + 0.5) * $step}]
    set placed 0
    for {set try 0} {$try < [llength $layers] && !$placed} {incr try} {
      set layer_name [lindex $layers [expr {($index + $try) % [llength $layers]}]]
      set layer [$tech findLayer $layer_name]
      set grid [$block findTrackGrid $layer]
      set tracks [expr {$edge in {left right} ? [$grid getGridY] : [$grid getGridX]}]
      set best ""
      foreach track $tracks {
        set position [ord::dbu_to_microns $track]
        if {abs($position - $target) > $window} {
          continue
        }
        if {[info exists used($layer_name,$track)]} {
          continue
        }
        if {$layer_name in [dict keys $blocked] && [in_intervals $position [dict get $blocked $layer_name]]} {
          continue
        }
        if {$best eq "" || abs($position - $target) < abs([ord::dbu_to_microns $best] - $target)} {
          set best $track
        }
      }
      if {$best eq ""} {
        continue
      }
      set used($layer_name,$best) 1
      set used($layer_name,[expr {$best + [$layer getPitch]}]) 1
      set used($layer_name,[expr {$best - [$layer getPitch]}]) 1
      set position [ord::dbu_to_microns $best]
      set width [ord::dbu_to_microns [$layer getWidth]]
      switch $edge {
        left   { set location [list [lindex $die 0] $position]; set size [list $::pin_length $width] }
        right  { set location [list [lindex $die 2] $position]; set size [list $::pin_length $width] }
        bottom { set location [list $position [lindex $die 1]]; set size [list $width $::pin_length] }
        top    { set location [list $position [lindex $die 3]]; set size [list $width $::pin_length] }
      }
      place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      set placed 1
    }
    if {!$placed} {
      error "no free track for $port near $target um on the $edge edge"
    }
    incr index
  }
}
