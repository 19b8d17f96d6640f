# LEF abstract of a partition for the top, with the reserved M6 bands left open

source flow/lib/common.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
read_db $build_dir/$stage.odb
file mkdir $views_dir

# The abstract obstructs every layer the partition uses. Its M6 obstruction is then cut
# into the strips between the bands, so that the top can route its crossing buses there.
set lef $views_dir/$block.lef
write_abstract_lef -bloat_occupied_layers $lef.full
lassign [ord::get_die_area] x0 y0 x1 y1
set m6 [[ord::get_db_tech] findLayer M6]

# M6 pin edges
# With the strips reaching the pin edge, the top's global router found no M6 capacity in the
# gcells that hold the partition's M6 pins (374 overflows at the north slices' cons_rsp_data
# pins). Along an edge with M6 pins, the strips stop short of it, and the top gets the M6
# rows that the partition leaves free there. A row that holds any of the partition's M6
# shapes is obstructed across the whole edge region and joined to its strip, so that the top
# sees no piece of a wire or via pad. As single shapes, the via
# pads' corners left the top's router with 2,264 M6 end-of-line keepout markers.
lassign [m6_strip_ends] strip_x0 strip_x1

proc inside {y intervals} {
  foreach interval $intervals {
    if {$y > [lindex $interval 0] && $y < [lindex $interval 1]} {
      return 1
    }
  }
  return 0
}

# rows in use along each pin edge
# Each M6 pin's row is in use too, as tall as an M5-M6 via pad on its track (54 nm), also
# where the partition leaves the pin unconnected. The Global invalidate revision connects
# fill_inv_global, which the base leaves open, by such a via, and its abstract must equal
# the base's, on which the top was laid out.
set via_pad_half 0.027
set pin_rows {}
foreach box [m6_pin_boxes] {
  lassign $box bx0 by0 bx1 by1
  set centre [expr {($by0 + $by1) / 2}]
  lappend pin_rows [list $bx0 [expr {min($by0, $centre - $via_pad_half)}] $bx1 [expr {max($by1, $centre + $via_pad_half)}]]
}
set left_rows {}
set right_rows {}
if {$strip_x0 > $x0 || $strip_x1 < $x1} {
  foreach box [concat [m6_boxes] $pin_rows] {
    lassign $box bx0 by0 bx1 by1
    set row [list $by0 $by1]
    if {$bx0 < $strip_x0} {
      lappend left_rows $row
    }
    if {$bx1 > $strip_x1} {
      lappend right_rows $row
    }
  }
}

# Rows less than three track pitches apart join. A wire between them would be too close to
# one or the other, since a via pad keeps the next track clear too.
proc join_rows {rows gap} {
  set joined {}
  foreach row [lsort -real -index 0 $rows] {
    lassign $row low high
    if {[llength $joined] > 0 && $low - [lindex $joined end 1] < $gap} {
      lset joined end 1 [expr {max([lindex $joined end 1], $high)}]
    } else {
      lappend joined [list $low $high]
    }
  }
  return $joined
}
set pitch [ord::dbu_to_microns [$m6 getPitch]]
set left_rows [join_rows $left_rows [expr {3 * $pitch}]]
set right_rows [join_rows $right_rows [expr {3 * $pitch}]]

# strips between the bands, reaching each pin edge in its rows in use
set strip_rows {}
set low $y0
foreach band [band_intervals] {
  lappend strip_rows [list $low [lindex $band 0]]
  set low [lindex $band 1]
}
if {$low < $y1} {
  lappend strip_rows [list $low $y1]
}
set cuts [list $y0 $y1]
foreach row [concat $strip_rows $left_rows $right_rows] {
  foreach y $row {
    if {$y > $y0 && $y < $y1} {
      lappend cuts $y
    }
  }
}
set cuts [lsort -real -unique $cuts]
set pieces {}
foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
  set mid [expr {($low + $high) / 2}]
  set left [inside $mid $left_rows]
  set right [inside $mid $right_rows]
  set spans {}
  if {[inside $mid $strip_rows]} {
    lappend spans [list [expr {$left ? $x0 : $strip_x0}] [expr {$right ? $x1 : $strip_x1}]]
  } else {
    if {$left} {
      lappend spans [list $x0 $strip_x0]
    }
    if {$right} {
      lappend spans [list $strip_x1 $x1]
    }
  }
  foreach span $spans {
    set last [lindex $pieces end]
    if {[llength $last] == 4 && [lindex $last 0] == [lindex $span 0] && [lindex $last 2] == [lindex $span 1] \
        && abs([lindex $last 3] - $low) < 1e-9} {
      lset pieces end 3 $high
    } else {
      lappend pieces [list [lindex $span 0] $low [lindex $span 1] $high]
    }
  }
}
set strips [lmap piece $pieces {format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece}]
puts [format "M6 obstruction: strips from %.3f to %.3f um, %d and %d rows in use at the pin edges, %d rectangles" \
  $strip_x0 $strip_x1 [llength $left_rows] [llength $right_rows] [llength $strips]]

set in [open $lef.full]
set out [open $lef w]
set section ""
set layer ""
set replaced 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  }
  if {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    puts $out $line
    if {$layer eq "M6"} {
      puts $out [join $strips \n]
      set replaced 1
    }
    continue
  }
  if {$section eq "obs" && $layer eq "M6" && [regexp {^\s*RECT} $line]} {
    continue
  }
  puts $out $line
}
close $in
close $out
file delete $lef.full
if {!$replaced} {
  error "$lef has no M6 obstruction to open"
}
