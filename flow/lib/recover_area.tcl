# Stage 6 area recovery: cells with setup slack to spare go to a smaller drive of the same
# cell, on the routed database, so that a partition comes under its utilization limit
#
# The specification holds the slice to 50% and XTA to 54% utilization (cells, taps and macros
# over the core). The mended RTL left slice pass 7 at 50.37% and XTA pass 7 at 54.14%. The
# routed databases hold signal buffers and gates far larger than their paths need: on slice
# pass 7, 1,653 signal cells with 80 ps of setup slack or more at SS would give 157 um2 at
# the smallest drive of their own cell and threshold (of the 91 um2 that the limit asks).
#
# The stage starts from the final routing database and extraction, as the fix stage does.
# Largest savings go first, until recover_target_um2 is reached. A cell takes the smallest
# drive at which
#  - every path through it keeps recover_setup_margin ps of setup at SS
#    (recover_port_setup_margin in the cones of the partition's ports),
#  - its output net's pins stay under recover_slew_ps of slew, and
#  - the pins that drive its inputs (whose load it lightens) keep recover_hold_margin ps of
#    hold at FF, or what they had if that was less;
# otherwise it stays as it was. Only the resized cells' nets lose their wires, and
# eco_route.tcl routes them in a session of its own.

source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/eco_round.tcl

set from 6_final
load_stage $build_dir/$from.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

foreach {name value} {recover_target_um2 0 recover_setup_margin 60.0 recover_port_setup_margin 100.0
    recover_hold_margin 10.0 recover_slew_ps 200.0} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {$recover_target_um2 <= 0} {
  error "recover_area: $block sets no recover_target_um2"
}

remove_fillers
set ::flow_sdc_keep_parasitics 1
read_extraction
read_constraints func
set_propagated_clock [all_clocks]

proc recover_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER")} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  lassign [ord::get_core_area] x0 y0 x1 y1
  set dbu [[$block getTech] getDbUnitsPerMicron]
  return [list [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $dbu / $dbu / (($x1 - $x0) * ($y1 - $y0))}]]
}
proc recover_summary {label} {
  lassign [recover_utilization] area utilization
  puts [format "recover: %s: utilization %.2f%% (%.1f um2 of cells, taps and macros), setup %.1f ps, hold %.1f ps" \
    $label $utilization $area [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
recover_summary "6_final as routed"
proc recover_electrical {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  return [regexp -all {VIOLATED} [sta::redirect_string_end]]
}
set start_electrical [recover_electrical]
set start_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set start_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Cells in the cones of the ports keep recover_port_setup_margin. A slower cell there makes
# the partition's view slower at that port by as much, and the top keeps that margin as
# long as its own side of the path meets the port's budget. (On slice pass 7, 131 of the
# 161 um2 that cells with such margins would give lie in those cones: the port buses'
# BUFx16f and BUFx12f.) Hold at the ports only gains from a slower cell.
# A cone runs through combinational cells and ends at registers, clock gates and macros.
proc cone_ends_at {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_cells [dict create]
set walked [dict create 0 {} 1 {}]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cone_ends_at $inst] || [dict exists $walked $forward [$inst getName]]} {
        continue
      }
      dict set walked $forward [$inst getName] 1
      dict set port_cells [$inst getName] 1
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next isSpecial] || [dict exists $seen [$next getName]]
            || ($forward ? ![$other isOutputSignal] : ![$other isInputSignal])} {
          continue
        }
        dict set seen [$next getName] 1
        lappend nets $next
      }
    }
  }
}
puts "recover: [dict size $port_cells] cells in the ports' cones"

# Smaller drives of a cell: the same function and threshold, named FAMILYx<drive>[f]
proc smaller_masters {ref} {
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $ref] || ![regexp {^([A-Z]+[0-9]*)x[0-9]+f?_ASAP7_75t_([A-Z]+)$} $ref -> family vt]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$ref] 0] area]
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name]} {
      continue
    }
    set other [get_property $lib_cell area]
    if {$other < $area - 1e-6} {
      lappend found [list $name $other]
    }
  }
  return [lsort -real -index 1 $found]
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : 1e6}]
}

# candidates, by the area that their smallest drive saves
set candidates {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  if {[regexp {^(partition_out_|mend_|hold|shift_hold)} $name]
      || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    continue
  }
  set masters [smaller_masters $ref]
  if {[llength $masters] == 0} {
    continue
  }
  # A cell on a port's net stays: its load or slew is the partition's view at that port.
  # (On a first trial, the slice's rr_out_data buffers went from BUFx6f to BUFx2 and the
  # ports read 193 ps of slew against their 160 ps limit after the route.)
  set on_port 0
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
      set on_port 1
    }
  }
  if {$on_port} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock 0
  set slack 1e6
  foreach pin $outputs {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
    set slack [expr {min($slack, [pin_slack $pin max])}]
  }
  set margin [expr {[dict exists $port_cells $name] ? $recover_port_setup_margin : $recover_setup_margin}]
  if {$clock || [llength $outputs] == 0 || $slack < $margin} {
    continue
  }
  set area [get_property [lindex [get_lib_cells */$ref] 0] area]
  lappend candidates [list [expr {$area - [lindex $masters 0 1]}] $name $ref $masters $margin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "recover: [llength $candidates] candidates with $recover_setup_margin ps of setup or more ($recover_port_setup_margin ps in the ports' cones)"

proc recover_fits {cell margin slew_limit hold_floor} {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin $outputs {
    if {[pin_slack $pin max] < $margin} {
      return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    set pins [concat [list $pin] [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]]
    foreach other $pins {
      if {max([get_property $other slew_max_rise], [get_property $other slew_max_fall]) > $slew_limit} {
        return 0
      }
    }
  }
  dict for {driver floor} $hold_floor {
    if {[pin_slack [get_pins $driver] min] < $floor} {
      return 0
    }
  }
  return 1
}

set before [eco_snapshot]

set report [open $build_dir/reports/6_recover.txt w]
puts $report "# cell old_master new_master saved_um2 (flow/lib/recover_area.tcl)"
set saved 0.0
set resized 0
set kept 0
foreach entry $candidates {
  if {$saved >= $recover_target_um2} {
    break
  }
  lassign $entry most name ref masters margin
  set cell [get_cells $name]
  # the drivers of its inputs, with their hold now
  set hold_floor [dict create]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set now [pin_slack $driver min]
      dict set hold_floor [get_full_name $driver] [expr {min($now, $recover_hold_margin)}]
    }
  }
  set area [get_property [lindex [get_lib_cells */$ref] 0] area]
  set taken ""
  foreach master $masters {
    lassign $master new new_area
    replace_cell $cell $new
    if {[recover_fits $cell $margin $recover_slew_ps $hold_floor]} {
      set taken $new
      break
    }
  }
  if {$taken eq ""} {
    replace_cell $cell $ref
    incr kept
    continue
  }
  set saved [expr {$saved + $area - $new_area}]
  incr resized
  puts $report [format "%s %s %s %.4f" $name $ref $taken [expr {$area - $new_area}]]
}
close $report
puts [format "recover: %d cells resized for %.1f um2, %d candidates tried and kept" $resized $saved $kept]

# The incremental global router starts after the resizing, which runs on the extraction
# alone. In a first trial it ran during the resizing, and at XTA's end the timer's worst
# slack read -175.4 ps where report_checks right after it read +4.9 ps (not traced). The
# resized cells' nets are reconnected at one pin once it runs, which marks them for it, as
# in the fix stage.
set resized_nets [eco_changed_nets $before]
global_route -start_incremental -allow_congestion
foreach net $resized_nets {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  } else {
    set bterm [lindex [$net getBTerms] 0]
    $bterm disconnect
    $bterm connect $net
  }
}
read_extraction
recover_summary "after the resizing, on the extraction"
set end_electrical [recover_electrical]
puts "recover: pins over their slew or load limit: $start_electrical before, $end_electrical after"
if {$end_electrical > $start_electrical} {
  report_check_types -max_slew -max_capacitance -violators
  error "recover_area: the resizing left [expr {$end_electrical - $start_electrical}] more pins over their slew or load limit"
}
set end_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set end_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$end_setup < min($start_setup, 0) || $end_hold < min($start_hold, 0)} {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
  error "recover_area: the resizing took setup or hold under zero (setup $end_setup ps, hold $end_hold ps)"
}

# routing of the resized cells' nets alone
eco_place $before
set nets [eco_changed_nets $before]
destroy_wires $nets
global_route -end_incremental -allow_congestion
report_stage 6_recover_eco
file delete $build_dir/6_eco_edits.odb
if {[llength $nets] == 0} {
  puts "recover: no net to route, the database stays as it was"
  exit
}
write_db $build_dir/6_eco_edits.odb
