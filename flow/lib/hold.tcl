# Hold mending by hand

# repair_timing -hold leaves some endpoints behind (RSZ-0064), such as the doorbell's port
# registers, which have setup slack to spare. Each such pin gets a delay cell of its own in
# front of it, sized to the miss, for as long as its setup slack covers one and a half times
# the delay. ONLY, where given, limits the mending to those pins.
proc mend_hold {margin_ps rounds {only {}}} {
  set mended 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The path ends go stale at the first edit, so the pins are collected first.
    set misses {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 5000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $end endpoint]]
      if {[string first / $name] >= 0 && ([llength $only] == 0 || $name in $only)} {
        lappend misses [list $name [expr {$margin_ps - [get_property $end slack]}]]
      }
    }
    set count 0
    foreach miss $misses {
      lassign $miss name need
      if {[info exists ::shift_hold_margin] && [string match */SI $name]} {
        set need [expr {$need - $margin_ps + $::shift_hold_margin}]
        if {$need <= 0} {
          continue
        }
      }
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$need <= 12} {
        set cell HB1xp67_ASAP7_75t_L
      } elseif {$need <= 25} {
        set cell HB2xp67_ASAP7_75t_L
      } elseif {$need <= 40} {
        set cell HB3xp67_ASAP7_75t_L
      } else {
        set cell HB4xp67_ASAP7_75t_L
      }
      if {![string is double -strict $setup] || $setup < 1.5 * $need + 10} {
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name mend_hold_$mended \
        -net_name mend_hold_net_$mended
      incr mended
      incr count
    }
    # A stage on extracted parasitics gives its own refresh (mend_hold_refresh), so that a later
    # round reads the routed wires again: on the estimate, the top's fix stage of pass 10 read
    # the second round clean where one delay cell had left a scan input at -7.5 ps.
    if {[info exists ::mend_hold_refresh]} {
      eval $::mend_hold_refresh
    } else {
      estimate_parasitics -placement
    }
    puts "hold mend round $round: $count delay cells, [llength $misses] endpoints under $margin_ps ps"
    if {$count == 0} {
      break
    }
  }
  return $mended
}

# Hold repair, with a smaller margin on the shift paths where the level sets one
# (shift_hold_margin). With the chains along the clock tree, a shift path joins two flops
# of one leaf or of neighbouring leaves, whose clocks and short wires change little from
# here to sign-off. Their checks are disabled while the functional paths are repaired.
proc repair_hold {margin_ps args} {
  if {![info exists ::shift_hold_margin]} {
    repair_timing -hold -hold_margin $margin_ps {*}$args
    return
  }
  set scan_cells [get_lib_cells */SDF*]
  set_disable_timing -from CLK -to SI $scan_cells
  repair_timing -hold -hold_margin $margin_ps {*}$args
  unset_disable_timing -from CLK -to SI $scan_cells
  repair_timing -hold -hold_margin $::shift_hold_margin {*}$args
}
