# ECO round of the translation partition: slew, setup and hold on the routed parasitics

# The leaf clock gates leave no clock or port branch edits to make here.
source flow/lib/hold.tcl

# leaf gate flavour
# A database whose gate copies and first stages were built in RVT takes both in LVT here, in
# place, as the clock script now builds them: the gate copies' enables missed setup by 29 ps
# on pass 6, where the RVT gate's setup time is 74 ps at SS. Both kinds swap together, so
# the gated and ungated leaves keep their matched delay.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {([string match leaf_gate_* $name] || [string match leaf_stage_* $name]) && [string match *_R $master]} {
    $inst swapMaster [[ord::get_db] findMaster [string range $master 0 end-1]L]
    incr swapped
  }
}
puts "clock leaves: $swapped gate copies and first stages from RVT to LVT"

# leaf drive
# After the first round, five register clock pins of one leaf read 60.9 ps at TT against
# 60 ps. Leaf buffers whose sinks see more than 60 ps at SS take the next size in place,
# which moves their leaf's arrival by the change of slew alone.
source flow/lib/eco_clock.tcl
set upsized 0
foreach net [clock_leaves] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [worst_sink_slew_ps $net] <= 60.0} {
    continue
  }
  set driver [$driver getInst]
  if {[[$driver getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} {
    $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    # The leaf pairs are fixed, and the wider buffer must be legalized beside its neighbours.
    $driver setPlacementStatus PLACED
    incr upsized
  }
}
puts "clock leaves: $upsized leaf buffers one size up"

# A cell swapped through the database leaves its nets' parasitics invalid, which stops the
# resizer (EST-0104), so the estimate and the extraction are read again.
if {$swapped + $upsized > 0} {
  read_extraction
}

# electrical
# After the third round one pin read 320.6 ps at SS, at the end of a 109 um wire with one load.
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70
split_slow_wires BUFx4f_ASAP7_75t_L

# late wires
# The split nets keep the placement estimate from here on, which shows the setup repair what
# the buffer gains; their extraction returns after routing.
split_late_wires BUFx4f_ASAP7_75t_L 0 50

# setup, then hold at both corners
# As on the slice, the round keeps the routed nets' buffering (buffer removal crashed the
# slice's setup repair, and a third round stopped at RSZ-0074, a net whose global route did
# not reach all its pins when the resizer rebuffered it), so setup is repaired by sizing,
# threshold swaps and pin swaps. Hold is repaired at the endpoints, not ahead of a port's
# whole fanout.
repair_timing -setup -setup_margin 25 -max_utilization 70 -skip_buffer_removal -skip_gate_cloning -skip_buffering
repair_hold 10 -max_utilization 70

# The third round's hold repair left u_fetch.refill_in[2] at -4.8 ps at FF (RSZ-0064), with
# 345 ps of setup slack, so the pins it leaves get a delay cell each. The mending estimates
# every net again, and the extraction goes back in after it.
if {[mend_hold 10 1] > 0} {
  read_extraction
}
