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

# hold
# The delay cells that mend_hold inserts leave every net on its estimate, so the extraction
# goes back in after each call.
source flow/lib/hold.tcl
mend_hold 10 2
read_extraction
repair_timing -hold -hold_margin 10
mend_hold 10 2
read_extraction

# port input hold
# Sign-off read the host inputs into XTA 25 ps worse at FF than this round did (92 endpoints
# at -12.1 ps, which the round had read at +12.6 ps), since its port budgets count from the
# mean clock arrival of a session with one corner, and the flow's session holds two. Paths
# from the top's inputs are mended to a margin of 40 ps.
set port_ends {}
foreach end [find_timing_paths -from [all_inputs] -path_delay min -slack_max 40 -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_ends [get_full_name [get_property $end endpoint]]
}
puts "port input endpoints under 40 ps of hold slack: [llength [lsort -unique $port_ends]]"
mend_hold 40 2 [lsort -unique $port_ends]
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
buffer_partition_outputs 0.95
repair_design -slew_margin 10 -cap_margin 10
split_slow_wires BUFx4f_ASAP7_75t_L
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_gate_cloning -skip_buffering
repair_hold 10
