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
set strips {}
set low $y0
foreach band [band_intervals] {
  lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $low $x1 [lindex $band 0]]
  set low [lindex $band 1]
}
if {$low < $y1} {
  lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $low $x1 $y1]
}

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
