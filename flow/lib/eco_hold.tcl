# Hold mending on the routed database

# Hold misses from input ports at registers that are clocked after the mean arrival. A delay
# cell on the D pin would also slow the register's internal paths, which may have little setup
# slack, so each such port gets its delay cell behind its input buffer instead, sized to its
# worst miss as far as the setup slack of the port's own paths allows.
proc mend_port_hold {margin_ps rounds} {
  set mended 0
  for {set round 0} {$round < $rounds} {incr round} {
    set needs [dict create]
    foreach end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 5000 -endpoint_path_count 1] {
      set start [get_property $end startpoint]
      if {![get_property $start is_port]} {
        continue
      }
      set name [get_full_name $start]
      set need [expr {$margin_ps - [get_property $end slack]}]
      if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
        dict set needs $name $need
      }
    }
    set count 0
    dict for {name need} $needs {
      # behind the input buffer, where there is one
      set net [sta::find_net [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] == 1} {
        set buffer [get_cells -of_objects $loads]
        if {[string match BUF* [get_property $buffer ref_name]]} {
          set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
          set loads [get_pins -of_objects $net -filter "direction == input"]
        }
      }
      # A delay cell is about twice as slow at the slow corner as at the fast one, where the
      # hold misses are, so each load may take half its setup slack.
      set slow {}
      set delay $need
      foreach load $loads {
        set path [lindex [find_timing_paths -through $load -path_delay max] 0]
        set setup [expr {$path eq "" ? "" : [get_property $path slack]}]
        if {![string is double -strict $setup] || ($setup - 5) / 2.0 < min($need, 12)} {
          continue
        }
        lappend slow $load
        set delay [expr {min($delay, ($setup - 5) / 2.0)}]
      }
      if {[llength $slow] == 0} {
        continue
      }
      if {$delay <= 12} {
        set cell HB1xp67_ASAP7_75t_L
      } elseif {$delay <= 25} {
        set cell HB2xp67_ASAP7_75t_L
      } elseif {$delay <= 40} {
        set cell HB3xp67_ASAP7_75t_L
      } else {
        set cell HB4xp67_ASAP7_75t_L
      }
      insert_buffer -buffer_cell $cell -load_pins $slow -buffer_name mend_port_hold_$mended \
        -net_name mend_port_hold_net_$mended
      incr mended
      incr count
    }
    puts "port hold mend round $round: $count delay cells, [dict size $needs] ports with endpoints under $margin_ps ps"
    if {$count == 0} {
      break
    }
  }
  return $mended
}
