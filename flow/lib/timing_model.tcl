# Liberty view of a partition at one corner, for the top

source flow/lib/common.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
set corner [lindex $corners 0]

# The model would fold each input's driving cell into its arcs (about 25 ps on the clock
# pins), so the SDC's driving cells are skipped in this session.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
load_stage $build_dir/$stage.odb
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# The top derates the view's arcs with its own OCV, so the view is written at nominal delay.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]
if {$stage eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
set lib $views_dir/${block}_$corner.lib
write_timing_model -library_name ${block}_$corner -cell_name $block $lib.full

# Constant outputs
# An output tied off in the netlist has no arc in the model, so the top would see it as an
# unconstrained endpoint. The view states its value instead, as a tie cell's Liberty does.
# At the top an output can also come straight from a partition output that its own view
# states as constant (105 of XTA's request and completion data bits).
set view_constants [dict create]
foreach view $block_views {
  set in [open $views_dir/${view}_$corner.lib]
  set pin ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*function\s*:\s*"([01])"} $line -> value] && $pin ne ""} {
      dict set view_constants $view $pin $value
    }
  }
  close $in
}

proc tie_value {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    set term [[$driver getMTerm] getName]
    if {[dict exists $::view_constants $master $term]} {
      return [expr {$inverted ? 1 - [dict get $::view_constants $master $term] : [dict get $::view_constants $master $term]}]
    } elseif {[string match TIELO* $master]} {
      return [expr {$inverted ? 1 : 0}]
    } elseif {[string match TIEHI* $master]} {
      return [expr {$inverted ? 0 : 1}]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set constants [dict create]
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getIoType] eq "OUTPUT" && [$term getSigType] eq "SIGNAL"} {
    set value [tie_value [$term getNet]]
    if {$value ne ""} {
      dict set constants [$term getName] $value
    }
  }
}

# Limits for the top
# The model gives each output's drive but no slew or capacitance limit, so the top's repair
# left the nets between two partitions unbuffered (a ring link of 68 fF among them). The
# view takes the kit's slew limit for every pin, and each output's SDC load, its budget, as
# its capacitance limit, so that the top repeats a net that loads an output beyond it.
set kit_lib [open [lindex [cell_libraries $corner] 0] rb]
zlib push gunzip $kit_lib
set header [read $kit_lib 20000]
close $kit_lib
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> slew_limit]} {
  error "no default_max_transition in [lindex [cell_libraries $corner] 0]"
}
set load_limits [dict create]
foreach port [all_outputs] {
  dict set load_limits [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
}

set in [open $lib.full]
set out [open $lib w]
set marked 0
set limited 0
set pin ""
while {[gets $in line] >= 0} {
  puts $out $line
  if {[regexp {^\s*time_unit\s*:} $line]} {
    puts $out "  default_max_transition : $slew_limit;"
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin] && [dict exists $constants $pin]} {
    puts $out "      function : \"[dict get $constants $pin]\";"
    incr marked
  } elseif {[regexp {^\s*direction : output;} $line] && [dict exists $load_limits $pin]} {
    puts $out [format "      max_capacitance : %.4f;" [dict get $load_limits $pin]]
    incr limited
  }
}
close $in
close $out
file delete $lib.full
if {$marked != [dict size $constants]} {
  error "$lib: marked $marked of [dict size $constants] constant outputs"
}
if {$limited != [dict size $load_limits]} {
  error "$lib: gave $limited of [dict size $load_limits] outputs their capacitance limit"
}
puts "$lib: [dict size $constants] constant outputs, slew limit $slew_limit ps, capacitance limits on $limited outputs"
