# Settings and helpers shared by every stage

set block $::env(FLOW_BLOCK)
set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/pd"}]
set build_dir $flow_build/$block
set views_dir [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "$flow_build/views"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)
file mkdir $build_dir/reports

# kit
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
set vt_tags {RVT R LVT L SLVT SL}
set corner_tags {ss SS ff FF tt TT}
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss"}]

# Macros are characterized at the typical corner only, so the same view serves every corner.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}

# The kit's Liberty has timing groups on output pins, which the timer ignores.
suppress_message STA 1212
suppress_message PPL 70

source flow/$block/setup.tcl

# global route defaults, unless the level's setup sets its own
if {![info exists grt_adjustments]} {
  set grt_adjustments [list M2 0.5 M3 0.3 M4-$max_routing_layer 0.15]
}
if {![info exists grt_options]} {
  set grt_options {}
}
if {![info exists grt_incremental]} {
  set grt_incremental 1
}

proc cell_libraries {corner} {
  set tag [dict get $::corner_tags $corner]
  set files {}
  foreach vt $::env(FLOW_VT) {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  return $files
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach vt $::env(FLOW_VT) {
    read_lef $::platform/lef/asap7sc7p5t_28_[dict get $::vt_tags $vt]_1x_220121a.lef
  }
  foreach master $::macros {
    read_lef $::platform/lef/$master.lef
  }
  foreach view $::block_views {
    read_lef [routing_view $view]
  }
}

# The global router takes a hardened block's M6 obstruction as blocking M7 over it as well,
# which left the top 1.54 M of its 3.57 M M7 resources and no room for the north-south buses
# over the slices. So the top reads each abstract without its M6 obstruction, and its global
# route stage puts the boxes back as routing blockages (add_block_blockages), which block M6
# alone. The blockages come after the power grid, which must still reach the blocks' M6 pins.
proc block_m6_boxes {view} {
  set in [open $::views_dir/$view.lef]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set boxes {}
  set section ""
  set layer ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && [lindex $words 0] eq "END"} {
      set section ""
      set layer ""
    } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      if {$layer eq "M6"} {
        continue
      }
    }
    if {$section eq "obs" && $layer eq "M6"} {
      if {[lindex $words 0] ne "RECT"} {
        error "$view.lef: unexpected M6 obstruction line '$line'"
      }
      lappend boxes [lrange $words 1 4]
      continue
    }
    lappend kept $line
  }
  return [list $boxes [join $kept "\n"]]
}

proc routing_view {view} {
  set path $::build_dir/${view}_routing.lef
  set out [open $path w]
  puts -nonewline $out [lindex [block_m6_boxes $view] 1]
  close $out
  return $path
}

# Block instances sit in R0 or MY, so a box maps by a shift and at most a mirror in x.
proc add_block_blockages {} {
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ni $::block_views} {
      continue
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "[$inst getName] is placed [$inst getOrient], which add_block_blockages does not map"
    }
    set box [$inst getBBox]
    set width [ord::dbu_to_microns [$master getWidth]]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    foreach rect [lindex [block_m6_boxes [$master getName]] 0] {
      lassign $rect x1 y1 x2 y2
      if {[$inst getOrient] eq "MY"} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      odb::dbObstruction_create $block $m6 {*}[lmap value [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] \
        [expr {$x0 + $x2}] [expr {$y0 + $y2}]] {ord::microns_to_dbu $value}]
      incr count
    }
  }
  puts "block blockages: $count M6 boxes"
}

# The final database takes each block's M6 obstruction back into its master, as in the
# hand-off abstract, and drops the routing blockages that stood in for it.
proc restore_block_obstructions {} {
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set restored 0
  foreach view $::block_views {
    set master [[ord::get_db] findMaster $view]
    foreach rect [lindex [block_m6_boxes $view] 0] {
      odb::dbBox_create $master $m6 {*}[lmap value $rect {ord::microns_to_dbu $value}]
      incr restored
    }
  }
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::block_views} {
      lappend outlines [$inst getBBox]
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    foreach outline $outlines {
      if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
          [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  puts "block obstructions: $restored M6 boxes back in the masters, $removed blockages removed"
}

proc read_timing_views {} {
  if {[llength $::corners] > 1} {
    define_corners {*}$::corners
  }
  foreach corner $::corners {
    set corner_arg [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
    foreach file [cell_libraries $corner] {
      read_liberty {*}$corner_arg $file
    }
    foreach master $::macros {
      read_liberty {*}$corner_arg $::lib_dir/$master.lib
    }
    foreach view $::block_views {
      read_liberty {*}$corner_arg $::views_dir/${view}_$corner.lib
    }
  }
}

# An SDC warning means a name that matches nothing, so it stops the run.
proc read_constraints {mode} {
  set sdc [set ::sdc_$mode]
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {[llength $warnings] > 0} {
    error "$sdc: [llength $warnings] warnings while reading constraints"
  }
  # create_clock makes the clocks ideal again
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc set_parasitic_estimates {} {
  source $::platform/setRC.tcl
  # The kit's clock wire figure is an average of M2 to M7; the trees are built on M5.
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Derates go in ahead of the SDC, so that any the SDC sets win.
proc set_derates {} {
  set_timing_derate -early 0.95 -cell_delay -net_delay
  set_timing_derate -late 1.05 -cell_delay -net_delay
  foreach master $::macros {
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] > 0} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }
}

# M6 strap pairs and reserved M6 bands, as {low high} intervals in y (microns). As in pdngen,
# the strap offset runs from the core's lower edge to the centre of the first strap. Each band
# is centred in every other gap between strap pairs.
proc strap_intervals {} {
  lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  set width [dict get $::m6_strap width]
  set pitch [dict get $::m6_strap pitch]
  set pair [expr {2 * $width + [dict get $::m6_strap spacing]}]
  set intervals {}
  for {set y [expr {$core_y0 + [dict get $::m6_strap offset] - $width / 2}]} {$y < $die_y1} {set y [expr {$y + $pitch}]} {
    lappend intervals [list $y [expr {$y + $pair}]]
  }
  return $intervals
}

proc band_intervals {} {
  lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
  set first_pair [lindex [strap_intervals] 0]
  set pitch [dict get $::m6_strap pitch]
  set gap_centre [expr {([lindex $first_pair 1] + [lindex $first_pair 0] + $pitch) / 2}]
  set intervals {}
  for {set y [expr {$gap_centre - $::m6_band_width / 2}]} {$y < $die_y1} {set y [expr {$y + $::m6_band_period}]} {
    lappend intervals [list $y [expr {min($y + $::m6_band_width, $die_y1)}]]
  }
  return $intervals
}

proc widen {intervals margin} {
  set wider {}
  foreach interval $intervals {
    lappend wider [list [expr {[lindex $interval 0] - $margin}] [expr {[lindex $interval 1] + $margin}]]
  }
  return $wider
}

# M6 at the pin edges
# The abstract and the ECO route both take the slice's M6 pins and shapes from here, so
# that the route keeps clear of exactly the rows that the abstract leaves open.
proc m6_pin_boxes {} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set boxes {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
      }
    }
  }
  return $boxes
}

# Ends of the M6 strips, m6_pin_access_depth short of each edge with M6 pins
proc m6_strip_ends {} {
  lassign [ord::get_die_area] x0 y0 x1 y1
  set strip_x0 $x0
  set strip_x1 $x1
  foreach box [m6_pin_boxes] {
    if {abs([lindex $box 2] - $x1) < 0.001} {
      set strip_x1 [expr {$x1 - $::m6_pin_access_depth}]
    } elseif {abs([lindex $box 0] - $x0) < 0.001} {
      set strip_x0 [expr {$x0 + $::m6_pin_access_depth}]
    }
  }
  return [list $strip_x0 $strip_x1]
}

# M6 boxes of the partition's wires, vias and straps
proc m6_boxes {} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[m6_shape $sbox $m6]} {
            lappend boxes [lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {ord::dbu_to_microns $value}]
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[m6_shape $shape $m6]} {
          lappend boxes [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {ord::dbu_to_microns $value}]
        }
      }
    }
  }
  return $boxes
}

proc m6_shape {shape m6} {
  if {![$shape isVia]} {
    return [expr {[$shape getTechLayer] eq $m6}]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [expr {$via ne "NULL" && ([$via getTopLayer] eq $m6 || [$via getBottomLayer] eq $m6)}]
}

# Instances of one master, in name order (bank 0 first)
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place an instance with its lower left corner at x y (microns), whatever its orientation.
proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc load_stage {odb {mode func}} {
  read_timing_views
  read_db $odb
  set_parasitic_estimates
  set_derates
  read_constraints $mode
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

# Room for a planned ECO: the level names the cells by pattern (eco_room_cells), and they and
# eco_room_fanin levels of the gates that feed them get eco_room_padding sites on each side.
# The padding lives in the session only, so each stage from placement to global route sets it
# again, and the ECO stages leave it off so that the ECO can take those sites. The global
# placer takes no padding per instance, only the detailed placer does.
proc pad_eco_room {} {
  if {![info exists ::eco_room_cells]} {
    return
  }
  set padded [dict create]
  set front {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::eco_room_cells {
      if {[regexp $pattern $name]} {
        dict set padded $inst 1
        lappend front $inst
        break
      }
    }
  }
  set named [llength $front]

  # Gates on nets of a few loads only, so that no buffer tree or enable is taken in.
  for {set level 0} {$level < $::eco_room_fanin} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          } else {
            incr loads
          }
        }
        if {$driver eq "" || $loads > 8 || [dict exists $padded $driver]} {
          continue
        }
        set master [$driver getMaster]
        if {![$master isCore] || [$master isSequential]} {
          continue
        }
        dict set padded $driver 1
        lappend next $driver
      }
    }
    set front $next
  }

  foreach inst [dict keys $padded] {
    dpl::set_padding_inst $inst $::eco_room_padding $::eco_room_padding
  }
  puts "eco room: $named named cells and [expr {[dict size $padded] - $named}] gates feeding them padded by $::eco_room_padding sites"
}

# The kit bars its smallest drives to ease routing. Clock gates come from the netlist only,
# every flop is a scan flop by now, and DFFHQx4 has no scan twin.
proc set_repair_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFHQN*}]
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    # FLOW_CONSTRAINT_CHECK=report lets a development run go on; CI keeps the default.
    if {[info exists ::env(FLOW_CONSTRAINT_CHECK)] && $::env(FLOW_CONSTRAINT_CHECK) eq "report"} {
      puts "check_setup reports problems in the constraints; going on as asked"
    } else {
      error "check_setup reports problems in the constraints"
    }
  }
}

# Partition outputs whose net takes more than the given share of the output's capacitance
# limit (its budget, as the view states it) get a BUFx6f beside the pin, driving every load.
# Returns how many.
proc buffer_partition_outputs {share} {
  set limits [dict create]
  foreach view $::block_views {
    set in [open $::views_dir/${view}_[lindex $::corners 0].lib]
    set pin ""
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
        dict set limits $view $pin $value
      }
    }
    close $in
  }

  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $limits $master]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set term [[$iterm getMTerm] getName]
      if {![dict exists $limits $master $term]} {
        error "the $master view gives $term no capacitance limit"
      }
      set sta_net [get_nets -of_objects [get_pins [string map {[ \[ ] \]} [$inst getName]/$term]]]
      set load [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
      if {$load <= $share * [dict get $limits $master $term]} {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [get_pins [string map {[ \[ ] \]} [[$other getInst] getName]/[[$other getMTerm] getName]]]
        }
      }
      foreach port [$net getBTerms] {
        lappend loads [get_ports [string map {[ \[ ] \]} [$port getName]]]
      }
      lassign [$iterm getAvgXY] ok x y
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name partition_out_$buffered -net_name partition_out_net_$buffered
      incr buffered
    }
  }
  puts "partition outputs: $buffered over [expr {round($share * 100)}]% of their limit given a buffer beside the pin"
  return $buffered
}
