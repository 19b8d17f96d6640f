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
}

source flow/lib/hold.tcl
mend_hold 10 2
repair_timing -hold -hold_margin 10 -max_utilization 70
mend_hold 10 2
repair_timing -setup -setup_margin 5 -max_utilization 70
