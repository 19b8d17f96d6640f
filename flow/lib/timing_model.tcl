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

# The top derates the view's delay arcs with its own OCV, so the view is written at nominal
# delay. Its setup and hold values are checks, which the top does not derate, and the model
# gives them as scalars at one input transition. Flat timing of pass 8 read the core reset
# into XTA 83 ps worse than the top's sign-off did through XTA's view: 50 ps came from the
# 172 ps transition at the pin (the view assumed a sharp edge) and 35 ps from the derates on
# XTA's own path and clock tree. So the model is written once for each of check_slews, and
# each check becomes a table over the pin's transition, raised at each transition by the
# slack that the pin's worst path loses when the derates go in (its OCV).
set check_slews {0 40 80 160 320}
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# A port's slack is that of its worst path, as each path from an input starts at it.
# A side without a constrained path (the top's core reset has no hold path, for one) is empty.
proc port_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    set pair {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend pair [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}]
    }
    dict set slacks [get_full_name $port] $pair
  }
  return $slacks
}

# The models are written first, under the constraints' derates, which the writer does not
# apply: on XTA's pass 6 database, models written with and without them were the same. Once
# the timer had run in on-chip-variation mode, a model gave XTA's outputs 40 ps more clock to
# output than their paths have (fill_l0_valid, 394 ps against 358 ps in report_checks at the
# same load), and a model written at the session's end had every check 15 ps lower than the
# first. The first models are the ones whose outputs agree with report_checks, and whose
# checks with OCV added gave the core reset into XTA within 4 ps of flat timing (setup
# 327 ps at 172 ps against 323.5 ps flat).
set lib $views_dir/${block}_$corner.lib
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  write_timing_model -library_name ${block}_$corner -cell_name $block $lib.$slew
}
sta::set_analysis_type_cmd on_chip_variation
set derated [dict create]
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  dict set derated $slew [port_slacks $data_inputs]
}
unset_timing_derate
set nominal [dict create]
foreach slew $check_slews {
  set_input_transition $slew $data_inputs
  dict set nominal $slew [port_slacks $data_inputs]
}

# The raise of a pin's setup and hold checks at one transition. A pin without checks in the
# model (an input that reaches no register) can read an odd slack, and is never asked.
# A check on a side that the session constrains on neither timing gets no raise, and is
# counted; one constrained on only one of them stops the script.
set unraised 0
proc ocv_raise {port slew type} {
  foreach slacks [list $::nominal $::derated] {
    if {![dict exists $slacks $slew $port]} {
      error "$port: a check in the model, but not among the session's inputs at $slew ps"
    }
  }
  if {[string match setup_* $type]} {
    set side 0
  } elseif {[string match hold_* $type]} {
    set side 1
  } else {
    error "$port: check type $type has no OCV raise"
  }
  set nominal [lindex [dict get $::nominal $slew $port] $side]
  set derated [lindex [dict get $::derated $slew $port] $side]
  if {$nominal eq "" && $derated eq ""} {
    incr ::unraised
    return 0.0
  } elseif {$nominal eq "" || $derated eq ""} {
    error "$port: $type constrained at $slew ps with[expr {$nominal eq "" ? "" : "out"}] the derates only"
  }
  return [expr {max(0.0, $nominal - $derated)}]
}

# The scalar checks of each model, by pin, related pin, check and edge
proc read_checks {path} {
  set checks [dict create]
  set in [open $path]
  set pin ""
  set related ""
  set type ""
  set edge ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$edge ne "" && [regexp {^\s*values\("([-0-9.eE+]+)"\);} $line -> value]} {
      dict set checks "$pin $related $type $edge" $value
      set edge ""
    } elseif {[regexp {_constraint\(} $line]} {
      error "$path: check table not in scalar form: $line"
    }
  }
  close $in
  return $checks
}
foreach slew $check_slews {
  set checks($slew) [read_checks $lib.$slew]
}
# Apart from its check values, each model must equal the first.
proc model_frame {path} {
  set in [open $path]
  set frame {}
  set previous ""
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*values\(} $line] || ![regexp {^\s*(rise|fall)_constraint\(} $previous]} {
      lappend frame $line
    }
    set previous $line
  }
  close $in
  return $frame
}
set base [lindex $check_slews 0]
set base_frame [model_frame $lib.$base]
foreach slew $check_slews {
  if {[lsort [dict keys $checks($slew)]] ne [lsort [dict keys $checks($base)]]} {
    error "$lib.$slew: its checks differ from those of $lib.$base"
  }
  if {[model_frame $lib.$slew] ne $base_frame} {
    error "$lib.$slew: differs from $lib.$base in more than its check values"
  }
}
set index [join [lmap slew $check_slews {format %.5f $slew}] ", "]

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

# Liberty's default_max_transition reaches output pins only, so the top's timer judged no slew
# at a block's inputs: on pass 8 u_rqs2/fill_data[20] had 405 ps. And an input's net runs on
# inside the partition to its loads, its slew growing on the way (up to 53 ps in the slice of
# pass 6), where flat timing of pass 8 read 408 ps. So every input takes the kit's limit less
# that growth as its own max_transition, which the top's repair and its sign-off both read.
set_input_transition $slew_limit [all_inputs]
set input_limits [dict create]
set worst_growth {0 ""}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  set growth 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {$slew ne "" && abs($slew) < 1e6} {
      set growth [expr {max($growth, $slew - $slew_limit)}]
    }
  }
  dict set input_limits $name [expr {$slew_limit - $growth}]
  if {$growth > [lindex $worst_growth 0]} {
    set worst_growth [list $growth $name]
  }
}

set in [open $lib.$base]
set out [open $lib w]
set marked 0
set limited 0
set input_limited 0
set tabled 0
set worst_raise {0 ""}
set pin ""
set related ""
set type ""
set edge ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    puts $out "$indent${edge}_constraint(check_template) \{"
    continue
  } elseif {$edge ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
    set key "$pin $related $type $edge"
    set values {}
    foreach slew $check_slews {
      set raise [ocv_raise $pin $slew $type]
      if {$raise > [lindex $worst_raise 0]} {
        set worst_raise [list $raise "$pin $type at $slew ps"]
      }
      lappend values [format %.5f [expr {[dict get $checks($slew) $key] + $raise}]]
    }
    puts $out "${indent}index_1(\"$index\");"
    puts $out "${indent}values(\"[join $values {, }]\");"
    set edge ""
    incr tabled
    continue
  }
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    puts $out "  lu_table_template(check_template) \{"
    puts $out "    variable_1 : constrained_pin_transition;"
    puts $out "    index_1(\"$index\");"
    puts $out "  \}"
  }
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
  } elseif {[regexp {^\s*direction : input;} $line] && [dict exists $input_limits $pin]} {
    puts $out [format "      max_transition : %.2f;" [dict get $input_limits $pin]]
    incr input_limited
  }
}
close $in
close $out
foreach slew $check_slews {
  file delete $lib.$slew
}
if {$tabled != [dict size $checks($base)]} {
  error "$lib: made tables of $tabled of [dict size $checks($base)] checks"
}
if {$marked != [dict size $constants]} {
  error "$lib: marked $marked of [dict size $constants] constant outputs"
}
if {$input_limited != [dict size $input_limits]} {
  error "$lib: gave $input_limited of [dict size $input_limits] inputs their slew limit"
}
if {$limited != [dict size $load_limits]} {
  error "$lib: gave $limited of [dict size $load_limits] outputs their capacitance limit"
}
puts "$lib: [dict size $constants] constant outputs, slew limit $slew_limit ps, capacitance limits on $limited outputs, slew limits on $input_limited inputs (largest growth inside [format %.1f [lindex $worst_growth 0]] ps, [lindex $worst_growth 1]), $tabled checks over [llength $check_slews] input transitions, largest OCV raise [format %.1f [lindex $worst_raise 0]] ps ([lindex $worst_raise 1]), $unraised table entries unraised for want of a constrained path"
