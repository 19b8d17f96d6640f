# Flat timing of the engine, one mode and one corner a session
# OWN_MODE=func OWN_CORNER=SS sta -no_init -exit scripts/own/flat_timing.tcl

set mode [expr {[info exists ::env(OWN_MODE)] ? $::env(OWN_MODE) : ""}]
set corner [expr {[info exists ::env(OWN_CORNER)] ? $::env(OWN_CORNER) : ""}]
set stage [expr {[info exists ::env(OWN_STAGE)] ? $::env(OWN_STAGE) : "6_final"}]
set pd [expr {[info exists ::env(PD)] ? $::env(PD) : "build/pd"}]
set signoff_dir [expr {[info exists ::env(OWN_SIGNOFF)] ? $::env(OWN_SIGNOFF) : "build/signoff"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set top rbp
set partitions {u_rqs0 rqs u_rqs1 rqs u_rqs2 rqs u_rqs3 rqs u_xta xta}
set boundary_paths 10

set failures 0
set items 0
proc item {name ok detail} {
  incr ::items
  set line "$name $detail$::note"
  if {$ok} {
    puts "PASS $line"
  } else {
    incr ::failures
    puts "FAIL $line"
  }
}
proc level_of {name} {
  if {[regexp {^(u_rqs[0-9]|u_xta)/} $name -> instance]} {
    return $instance
  }
  return top
}
proc finish {} {
  puts "own-flat $::mode $::corner: $::items items, $::failures failed$::note"
  exit [expr {$::failures > 0 || $::items == 0}]
}

# Sign-off writes each level's final netlist and its parasitics at every corner. Any other
# stage reads the flow's netlist of that stage without parasitics, which is for development
# only. Clocks are ideal before the trees are built.
set development [expr {$stage ne "6_final"}]
set tree_built [expr {![regexp {^[123]_} $stage]}]
set note [expr {$development ? " \[development run: $stage netlists, no parasitics, [expr {$tree_built ? "propagated" : "ideal"}] clocks\]" : ""}]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  item session 0 "mode $mode and corner $corner: expected func or shift, and SS or FF"
  finish
}
puts "own-flat $mode $corner$note"

set missing {}
foreach level {rqs xta rbp} {
  if {$development} {
    set netlist($level) $pd/$level/$stage.v
  } else {
    set netlist($level) $signoff_dir/$level/layout/final.v
    set spef($level) $signoff_dir/$level/parasitics/$corner.spef
    if {![file exists $spef($level)]} {
      lappend missing $spef($level)
    }
  }
  if {![file exists $netlist($level)]} {
    lappend missing $netlist($level)
  }
}
set sdc constraints/$top.$mode.sdc
if {![file exists $sdc]} {
  lappend missing $sdc
}
item inputs [expr {[llength $missing] == 0}] [expr {[llength $missing] ? "missing: $missing" : "netlists[expr {$development ? "" : " and parasitics"}] of rqs, xta and rbp, and $sdc"}]
if {[llength $missing] > 0} {
  finish
}

# libraries
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
# The memories have a typical view only, which serves every corner with a 10% derate.
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
foreach master $memories {
  read_liberty $platform/lib/NLDM/$master.lib
}

# netlists
foreach level {rqs xta rbp} {
  read_verilog $netlist($level)
}
sta::redirect_string_begin
set linked [catch {link_design $top} message]
set log [sta::redirect_string_end]
puts -nonewline $log
# Tap, fill and decap cells have no timing view and become black boxes; any other cell
# without one fails the link.
set black_boxes {}
foreach {line cell} [regexp -all -inline -line {module (\S+) not found.*$} $log] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    lappend black_boxes $cell
  }
}
item link [expr {!$linked && [llength $black_boxes] == 0}] \
  "$top with [dict size $partitions] partitions as netlists; [llength $black_boxes] cell types without timing[expr {[llength $black_boxes] ? " ([lrange $black_boxes 0 3])" : ""}][expr {$linked ? ", $message" : ""}]"
set absent {}
dict for {instance level} $partitions {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1 || [get_property $found ref_name] ne $level} {
    lappend absent $instance
  }
}
item partitions [expr {[llength $absent] == 0}] [expr {[llength $absent] ? "not linked as netlists: $absent" : "[dict keys $partitions] linked as netlists"}]
if {$linked || [llength $absent] > 0} {
  finish
}

# parasitics
# The top's SPEF is read first. Each partition's read then appends its piece of a crossing
# net to the top's network of that net, joined at the partition pin. Read the other way
# round, the top's read replaces the joined network with its own piece, so the pieces
# inside the partitions are lost. The reader drops the coupling capacitors that a
# partition's SPEF puts on its own pin node, about 0.07% of the crossing nets' capacitance.
if {!$development} {
  sta::redirect_string_begin
  read_spef $spef(rbp)
  dict for {instance level} $partitions {
    read_spef -path $instance $spef($level)
  }
  set log [sta::redirect_string_end]
  puts -nonewline $log
  set warnings [regexp -all -inline -line {^.*(Warning|Error).*$} $log]
  item spef [expr {[llength $warnings] == 0}] "top, then [dict keys $partitions], read with [llength $warnings] warnings[expr {[llength $warnings] ? ": [lindex $warnings 0]" : ""}]"

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  set unannotated {}
  set partial {}
  set section ""
  set unparsed {}
  foreach line [split $log \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
      lappend unannotated $driver
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
      dict set partial $driver {}
    } elseif {$section eq "partial" && [dict size $partial] > 0 && [regexp {^  (\S+)$} $line -> load]} {
      dict lappend partial $driver $load
    } elseif {$line ne ""} {
      lappend unparsed $line
    }
  }

  # Drivers without parasitics, by kind
  # A driver without loads has no wire for the extraction to write, so it passes. Any other
  # unannotated or partly annotated driver fails the item.
  proc driver_kind {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      return [list "unknown pins" 1]
    } elseif {[$pin is_top_level_port]} {
      set kind "top ports"
    } elseif {[regexp {(^|/)clkload\d+/[^/]+$} $name]} {
      set kind "clock dummy loads"
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] in $::memories} {
      set kind "SRAM outputs"
    } else {
      set kind "cell outputs"
    }
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_leaf] && [$other is_load]} {
        incr loads
      }
    }
    $iterator finish
    return [list $kind $loads]
  }
  set failing 0
  set kinds [dict create "without loads" {} "with loads" {} "partly annotated" {}]
  foreach driver $unannotated {
    lassign [driver_kind $driver] kind loads
    if {$loads > 0} {
      incr failing
      dict update kinds "with loads" group {dict incr group $kind}
    } else {
      dict update kinds "without loads" group {dict incr group $kind}
    }
  }
  dict for {driver loads} $partial {
    incr failing
    set crossing [lsearch -exact -not [lmap load $loads {level_of $load}] [level_of $driver]]
    set kind [expr {$crossing >= 0 ? "crossing nets missing the piece in another level" : "nets within one level"}]
    dict update kinds "partly annotated" group {dict incr group $kind}
  }
  set summary {}
  dict for {group counts} $kinds {
    if {[dict size $counts] > 0} {
      lappend summary "$group: [join [lmap {kind count} $counts {string cat "$count $kind"}] ", "]"
    }
  }
  if {![info exists unannotated_count] || ![info exists partial_count] || [llength $unparsed] > 0
      || $unannotated_count != [llength $unannotated] || $partial_count != [dict size $partial]} {
    item parasitics 0 "report_parasitic_annotation could not be read: [string range $log 0 200]"
  } else {
    item parasitics [expr {$failing == 0}] "$failing drivers with loads lack parasitics in whole or part,\
      of $unannotated_count unannotated and $partial_count partly annotated drivers ([join $summary "; "])"
  }
}
set ::clock_tree_built $tree_built

# Port budgets
# The top's port delays count from the mean clock arrival at the registers, and its SDC
# names the register nearest that mean (at_mean_arrival). At the top's sign-off the
# partitions are timing views, so the mean is over the top's own registers, and the
# hand-off gives the engine's port budgets against the register chosen there. In this
# session the helper would see every register of the engine, the partitions' too, and
# choose another one: on top pass 10 at FF a slice register 13 ps earlier than the
# top's, which moved every port's budget by that much. So each time the SDC's helper is
# sourced, at_mean_arrival is replaced by the same choice over the top's registers alone.
set own_reference [dict create]
proc own_top_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set times {}
  set top_pins {}
  dict for {pin corners} $pins {
    if {[level_of [sta::get_full_name $pin]] eq "top"} {
      dict set top_pins $pin $corners
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
  }
  set top_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $top_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    dict set ::own_reference $name [list "" [dict size $top_pins] [dict size $pins]]
    error "no register of the top reaches $name upright, so its port budgets have no reference"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  set corner [lindex [dict keys $top_means] 0]
  dict set ::own_reference $name [list $label [dict size $top_pins] [dict size $pins] \
    [expr {[dict get $top_means $corner] * 1e12}] [expr {[dict get $means $corner] * 1e12}]]
  return [list -clock $name -reference_pin $pin]
}
proc own_replace_reference {args} {
  if {[info commands ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] eq {return [own_top_reference $clock]}} {
    return
  }
  rename ::at_mean_arrival {}
  proc ::at_mean_arrival {clock} {return [own_top_reference $clock]}
}
trace add execution source leave own_replace_reference

# Clock gates in shift mode
# The shift constraints hold scan_en at 1, and the timer passes no rising edge through a
# clock gate whose SE is held at 1: on top pass 10 a flat shift session clocked 4,321 of
# the engine's 44,411 core registers, the ones behind no leaf gate, and timed no path of
# the others (sign-off's shift mode times them). So right after scan_en is held, each
# clock gate's SE is set to 0 here. The gate then follows its ENA, which is data, and the
# clock passes it as in the functional mode. The timer warns once for each gate that the
# constant differs from the one propagated from scan_en; those warnings alone are expected.
set gate_se_pins {}
if {$mode eq "shift"} {
  rename ::set_case_analysis ::own_sdc_set_case_analysis
  proc ::set_case_analysis {value pins} {
    ::own_sdc_set_case_analysis $value $pins
    set held 0
    foreach object [get_ports -quiet $pins] {
      if {[get_full_name $object] eq "scan_en"} {
        set held 1
      }
    }
    if {$held && [llength $::gate_se_pins] == 0} {
      foreach cell [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $cell ref_name]]} {
          lappend ::gate_se_pins [get_pins [get_full_name $cell]/SE]
        }
      }
      if {[llength $::gate_se_pins] > 0} {
        ::own_sdc_set_case_analysis 0 $::gate_se_pins
      }
    }
  }
}

# constraints
# The top's file, and what the partitions' own files add inside them: the bound on the
# ring node crossings in both directions, and the memories' derate.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
source constraints/partition_budget.tcl
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap master $memories {string cat */ $master}]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap master $memories {string cat */ $master}]]
set log [sta::redirect_string_end]
if {$mode eq "shift"} {
  rename ::set_case_analysis {}
  rename ::own_sdc_set_case_analysis ::set_case_analysis
}
set gate_names [dict create]
foreach pin $gate_se_pins {
  dict set gate_names [get_full_name $pin] 1
}
set gate_warnings 0
set kept {}
foreach line [split $log \n] {
  if {[regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+)\.$} $line -> pin]
      && [dict exists $gate_names $pin]} {
    incr gate_warnings
  } else {
    lappend kept $line
  }
}
set log [join $kept \n]
puts -nonewline $log
if {$mode eq "shift"} {
  item gates/$mode [expr {[llength $gate_se_pins] > 0 && $gate_warnings == [llength $gate_se_pins]}] \
    "[llength $gate_se_pins] clock gates with SE set to 0 after scan_en is held at 1, $gate_warnings of them with the expected warning"
}
set warnings [regexp -all -inline -line {^.*Warning.*$} $log]
item constraints [expr {!$failed && [llength $warnings] == 0}] "$sdc read with [llength $warnings] warnings[expr {$failed ? ", $message" : ""}]"
if {$failed} {
  finish
}
if {$tree_built} {
  foreach clock {core_clk ring_clk} {
    if {![dict exists $own_reference $clock]} {
      item reference/$clock 0 "the SDC took no reference register for $clock from at_mean_arrival"
    } else {
      lassign [dict get $own_reference $clock] label top_count all_count top_mean all_mean
      item reference/$clock [expr {$label ne ""}] [format "port budgets count from %s, nearest the mean arrival of the top's %d registers (%.1f ps; the engine's %d registers %.1f ps)" \
        $label $top_count $top_mean $all_count $all_mean]
    }
  }
}
if {[info exists ::env(OWN_FLAT_CASE)] && $::env(OWN_FLAT_CASE) ne ""} {
  source $::env(OWN_FLAT_CASE)
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Every register's clock pin must see a clock, or its paths go untimed without a report.
if {$tree_built} {
  set unclocked {}
  set registers [all_registers -clock_pins]
  foreach pin $registers {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
    }
  }
  item clocked/$mode/$corner [expr {[llength $unclocked] == 0}] [format "%d of %d register clock pins reached by a clock%s" \
    [expr {[llength $registers] - [llength $unclocked]}] [llength $registers] \
    [expr {[llength $unclocked] ? ", none at [lrange [lsort $unclocked] 0 2]" : ""}]]
}

# whole design
foreach {side check} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  set count [sta::endpoint_violation_count $side]
  set where ""
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    set where [format ", worst from %s to %s" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  item $check/$mode/$corner [expr {$worst >= 0}] [format "WNS %.3f ns, TNS %.3f ns, %d endpoints failing%s" $worst $total $count $where]
}

# Paths across a partition edge: every path through a data pin of a partition, in or out.
# The level of each point is the instance that holds it, so a path reads, for example,
# u_xta > top > u_rqs3.
set clock_pins {core_clk ring_clk scan_en scan_mode}
set through {}
dict for {instance level} $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin lib_pin_name] ni $clock_pins && [lindex [split [get_full_name $pin] /] end] ni $clock_pins} {
      lappend through $pin
    }
  }
}
foreach {side check} {max setup min hold} {
  set found {}
  foreach path [find_timing_paths -through $through -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set levels {}
    foreach point [get_property $path points] {
      set level [level_of [get_full_name [get_property $point pin]]]
      if {[lindex $levels end] ne $level} {
        lappend levels $level
      }
    }
    if {[llength $levels] < 2} {
      continue
    }
    lappend found [list [expr {[sta::time_ui_sta [get_property $path slack]] * 1e9}] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [join $levels " > "]]
  }
  set found [lsort -real -index 0 $found]
  if {[llength $found] == 0} {
    item boundary_$check/$mode/$corner 0 "no timed path crosses a partition edge"
    continue
  }
  lassign [lindex $found 0] slack start end route
  item boundary_$check/$mode/$corner [expr {$slack >= 0}] [format "worst %.3f ns from %s to %s (%s), of %d crossing paths found" \
    $slack $start $end $route [llength $found]]
  foreach entry [lrange $found 0 [expr {$boundary_paths - 1}]] {
    lassign $entry slack start end route
    puts [format "  %-5s %8.3f ns  %s  %s -> %s" $check $slack $route $start $end]
  }
}

# Slew on crossing nets
# A partition's sign-off times its outputs with a lumped load and the top's times the wire
# on the partitions' views, so only this session sees a crossing net's whole wire on its
# real driver. Each net that crosses a partition edge is held, at its worst pin, to the
# kit's slew limit (default_max_transition of the cell Liberty at this corner).
set kit_lib [open $platform/lib/NLDM/asap7sc7p5t_[format INVBUF_%s_%s_nldm_220122.lib.gz RVT $corner] rb]
zlib push gunzip $kit_lib
set header [read $kit_lib 20000]
close $kit_lib
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $header -> slew_limit]} {
  item crossing_slew/$mode/$corner 0 "no default_max_transition in the kit's INVBUF Liberty at $corner"
  finish
}

# Before the trees are built, a clock net drives every register of the engine unbuffered,
# so the clock nets are left out until then.
set crossing [dict create]
set untreed {}
dict for {instance level} $partitions {
  foreach boundary [get_pins $instance/*] {
    if {[$boundary net] eq "NULL"} {
      continue
    }
    set net [get_full_name [$boundary net]]
    if {!$tree_built && [lindex [split [get_full_name $boundary] /] end] in {core_clk ring_clk}} {
      lappend untreed $net
      continue
    }
    set iterator [$boundary connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_leaf] || [$pin is_top_level_port]} {
        dict set crossing $net [get_full_name $pin] $pin
      }
    }
    $iterator finish
  }
}

set nets {}
dict for {net pins} $crossing {
  set worst -1
  set driver top
  dict for {name pin} $pins {
    # slew_max alone gives the falling slew
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      lassign [list $slew $name] worst worst_pin
    }
    if {[get_property $pin direction] eq ([$pin is_top_level_port] ? "input" : "output")} {
      set driver [level_of $name]
    }
  }
  set levels [lsort -unique [lmap name [dict keys $pins] {level_of $name}]]
  set route [join [concat $driver [lsearch -all -inline -exact -not $levels $driver]] " > "]
  lappend nets [list $worst $net $worst_pin $route]
}
set nets [lsort -real -decreasing -index 0 $nets]
set over 0
foreach entry $nets {
  if {[lindex $entry 0] > $slew_limit} {
    incr over
  }
}
if {[llength $nets] == 0} {
  item crossing_slew/$mode/$corner 0 "no net crosses a partition edge"
} else {
  lassign [lindex $nets 0] slew net pin route
  set left_out [expr {[llength $untreed] ? ", clock nets left out before the trees: [lsort -unique $untreed]" : ""}]
  item crossing_slew/$mode/$corner [expr {$over == 0}] [format "worst %.1f ps on %s (%s) at %s, %d of %d crossing nets over the %s ps limit%s" \
    $slew $net $route $pin $over [llength $nets] $slew_limit $left_out]
  foreach entry [lrange $nets 0 [expr {$boundary_paths - 1}]] {
    lassign $entry slew net pin route
    puts [format "  slew  %7.1f ps  %s  %s at %s" $slew $route $net $pin]
  }
}

finish
