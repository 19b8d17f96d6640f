# Stage 4.1: clock trees, clock drive and scan chains in clock order

source flow/lib/common.tcl
source flow/lib/report.tcl
load_stage $build_dir/3_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_repair_dont_use
pad_eco_room
estimate_parasitics -placement

source flow/$block/clock.tcl

# Port budgets count from the mean clock arrival, so the constraints are read again once the
# trees exist.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf buffers with 20 sinks and long wires gave 77 ps of clock pin slew at TT, against 60 ps.
# A clock buffer whose clock pins see more than 50 ps at SS takes the next size, up to three
# times. A level that builds its leaves for slew sets clock_drive_rounds to 0.
if {![info exists clock_drive_rounds]} {
  set clock_drive_rounds 3
}
set clock_sizes {BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f}
for {set round 0} {$round < $clock_drive_rounds} {incr round} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
      continue
    }
    set next [lsearch $clock_sizes $size]
    set net [[$inst findITerm Y] getNet]
    if {$next < 0 || $next == [llength $clock_sizes] - 1 || $net eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
        set worst [expr {max($worst, [get_property [get_pins [$inst getName]/Y] slew_max], \
          [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
      }
    }
    if {$worst > 50.0} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$next + 1}]]_ASAP7_75t_$flavour]
      incr resized
    }
  }
  estimate_parasitics -placement
  puts "clock drive: $resized buffers one size up"
}

# Chains in placement order cross between early and late leaves, and each such shift path
# took hold buffers (1,013 of the slice's scan inputs missed hold). Stitched again in bands of
# 20 ps of falling clock arrival, 81 missed, for twice the stitch length. A level built from
# leaf clock gates may follow its tree instead (scan_stitch tree).
source flow/lib/scan.tcl
if {[info exists scan_stitch] && $scan_stitch eq "tree"} {
  scan_restitch_by_tree $scan_chains
} else {
  scan_restitch_by_clock $scan_chains 20
}

# The larger clock buffers overlap their neighbours until legalized.
detailed_placement
write_stage 4_1_tree
