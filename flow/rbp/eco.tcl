# Timing ECO on the routed database: hold first, then setup, within the free sites

# hold cells on shared input nets
# Hold repair put a delay cell on cons_hdr_rsp_ready's net ahead of its fanout, so the branches
# without a hold miss (the response pointers and the head gate) took its 150 ps at SS and missed
# setup by 65 ps. Delay cells whose output misses setup come out, and each endpoint that then
# misses hold gets a delay cell of its own first.
set shared {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$slack ne "INF" && $slack < 0.0} {
      lappend shared [$inst getName]
    }
  }
}
puts "delay cells on paths that miss setup: [llength $shared]"
if {[llength $shared] > 0} {
  remove_buffers {*}$shared
  read_extraction
}

# port budget references
# Sign-off times each corner in a session of its own and counts the port budgets from the
# register nearest that corner's mean clock arrival, while this session counts them from one
# register for both corners. On pass 7 ours came 18 ps later at FF than sign-off's, so the
# doorbell inputs read +6 ps of hold here and -12 ps in sign-off, and 23 ps later at SS, so a
# consume request input read -29 ps of setup here and -6 ps there. The offsets below turn
# this session's input slacks into sign-off's (sign-off = here - offset).
proc clock_pin_arrival {pin corner side} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {$key eq [list core_clk $corner rise]} {
      return [sta::time_sta_ui $time]
    }
  }
  error "no $side core_clk arrival at [get_full_name $pin] in $corner"
}

proc nearest_mean_register {corner} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set nearest ""
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising core_clk $corner]} {
      continue
    }
    set offset [expr {abs([dict get $rising core_clk $corner] - [dict get $means $corner])}]
    if {$nearest eq "" || $offset < $nearest_offset} {
      set nearest $pin
      set nearest_offset $offset
    }
  }
  return $nearest
}

# db_valid's minimum budget is 0, so its path starts at our reference's arrival.
set probe [lindex [find_timing_paths -from [get_ports db_valid] -path_delay min -corner ff] 0]
set probe_arrival [get_property [lindex [get_property $probe points] 0] arrival]
set reference ""
foreach key [array names ::clock_arrival::chosen core_clk,*] {
  set pin $::clock_arrival::chosen($key)
  set offset [expr {abs([clock_pin_arrival $pin ff min] - $probe_arrival)}]
  if {$reference eq "" || $offset < $reference_offset} {
    set reference $pin
    set reference_offset $offset
  }
}
if {$reference eq "" || $reference_offset > 1.0} {
  error "no port budget reference arrives where db_valid's path starts at FF ($probe_arrival ps)"
}
set input_hold_offset [expr {[clock_pin_arrival $reference ff min] - [clock_pin_arrival [nearest_mean_register ff] ff min]}]
set input_setup_offset [expr {[clock_pin_arrival [nearest_mean_register ss] ss max] - [clock_pin_arrival $reference ss max]}]
puts [format "port budget reference %s: input hold offset %.1f ps at FF, input setup offset %.1f ps at SS" \
  [get_full_name $reference] $input_hold_offset $input_setup_offset]

# hold
# The delay cells that mend_hold inserts leave every net on its estimate, so the extraction
# goes back in after each call.
source flow/lib/hold.tcl
mend_hold 10 2
read_extraction
repair_timing -hold -hold_margin 10
mend_hold 10 2
read_extraction

# setup and electrical
# The partitions count as cell area, 87% of the top's core, so the round sets no utilization
# cap (repair_design stopped at RSZ-0025 with the partitions' 70%).
# As in the partitions' routed rounds, setup is repaired by sizing, threshold swaps and pin
# swaps only (buffer removal crashed the slice's setup repair, and rebuffering stopped XTA's
# third round at RSZ-0074), and a pin over the slew limit at the end of a long wire gets a
# buffer half way along it. Repair leaves a net that a partition drives alone, so a partition
# output near its capacitance limit gets a buffer beside its pin first.
repair_timing -setup -setup_margin 5 -skip_buffer_removal -skip_gate_cloning -skip_buffering
# The round's full reroute took a north slice response net to 546 ps on pass 7 (216 um from its
# pin buffer to its loads, within the limit on the estimate) and one slice output to 0.07 fF
# over its 48 fF budget, so outputs over 80% of their limit get the buffer and longer wires
# are cut at 150 um.
# In a second round repair_design stopped at RSZ-0074 when it followed the setup repair
# directly (a buffer tree built on a global route that no longer reached all the pins of a
# net changed earlier in the round). With the estimate and the extraction read again first
# it ran through, so a later round reads them here, and a net that still stops the repair is
# held as it is for the repair's length.
if {$from ne "5_route"} {
  read_extraction
}
buffer_partition_outputs 0.80
set held {}
while {1} {
  utl::teeStringBegin
  set failed [catch {repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {RSZ-0074\][^\n]* and net '([^']+)'} $log -> net_name] || [llength $held] >= 20} {
    error $message
  }
  set net [get_nets $net_name]
  set_dont_touch $net
  lappend held $net
  puts "repair_design: [get_full_name $net] held after RSZ-0074"
}
foreach net $held {
  unset_dont_touch $net
}
# The reroute lays long nets in the spine's dense bundles, where their coupling made up to
# 2.1 times the estimate's capacitance per um (pass 8's second round: 49 fF on 134 um from a
# spine buffer to fill_data[77], 442 ps; 56 fF on 208 um from a partition output's pin buffer,
# 478 ps, a net that repair_design did not count as long at 150 um). So every load beyond
# 120 um of its driver gets a buffer half way: 476 on that round's database.
split_long_wires BUFx4f_ASAP7_75t_L 120
split_slow_wires BUFx4f_ASAP7_75t_L
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_gate_cloning -skip_buffering

# useful skew on input capture registers
# An input path still under 10 ps of setup slack in sign-off's terms gets its capture
# register's clock one buffer later, where the register's own paths have the slack to give,
# its input hold keeps 40 ps and its clock stays within 30 ps of the mean.
set skew_cell BUFx2_ASAP7_75t_R
set skewed {}
lassign [::clock_arrival::measure core_clk] name pins means
set mean_ss [sta::time_sta_ui [dict get $means ss]]
set candidates {}
foreach end [find_timing_paths -from [all_inputs] -path_delay max -corner ss -slack_max [expr {10.0 + $input_setup_offset}] \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend candidates [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
foreach candidate $candidates {
  lassign $candidate name slack
  if {![string match */D $name]} {
    continue
  }
  set register [string map {[ \[ ] \]} [string range $name 0 end-2]]
  set need [expr {10.0 - $slack + $input_setup_offset}]
  set clock_pin [get_pins $register/CLK]
  set output [lindex [get_pins -of_objects [get_cells $register] -filter "direction == output"] 0]
  set output_slack [expr {[get_property $output slack_max] + min(0.0, $input_setup_offset)}]
  set hold_slack [expr {[get_property [get_pins $register/D] slack_min] - max(0.0, $input_hold_offset)}]
  set latency [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1] core_clk ss]]
  if {$need > 20.0 || $output_slack < $need + 20.0 || $hold_slack < 40.0 || $latency + 25.0 - $mean_ss > 30.0} {
    puts [format "useful skew: %s left, need %.1f ps, output slack %.1f ps, hold %.1f ps, clock %.1f ps from the mean" \
      $name $need $output_slack $hold_slack [expr {$latency - $mean_ss}]]
    continue
  }
  set index [llength $skewed]
  insert_buffer -buffer_cell $skew_cell -load_pins [list $clock_pin] -buffer_name useful_skew_$index \
    -net_name useful_skew_net_$index
  [[sta::sta_to_db_pin $clock_pin] getNet] setSigType CLOCK
  lappend skewed $name
}
if {[llength $skewed] > 0} {
  read_extraction
  foreach name $skewed {
    set end [lindex [find_timing_paths -to [get_pins [string map {[ \[ ] \]} $name]] -path_delay max -corner ss] 0]
    puts [format "useful skew: %s now %.1f ps in sign-off's terms" $name [expr {[get_property $end slack] - $input_setup_offset}]]
  }
}

# port input hold
# Paths from the top's inputs are mended to 40 ps of hold slack in sign-off's terms.
set port_margin [expr {40.0 + max(0.0, $input_hold_offset)}]
set port_ends {}
foreach end [find_timing_paths -from [all_inputs] -path_delay min -slack_max $port_margin -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_ends [get_full_name [get_property $end endpoint]]
}
puts [format "port input endpoints under %.1f ps of hold slack: %d" $port_margin [llength [lsort -unique $port_ends]]]
mend_hold $port_margin 2 [lsort -unique $port_ends]
read_extraction

repair_hold 10
