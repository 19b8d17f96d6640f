# ECO round of the translation partition: slew, setup and hold on the routed parasitics

# The leaf clock gates leave no clock or port branch edits to make here.
source flow/lib/hold.tcl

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
if {$upsized > 0} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$from.spef
  }
}

# electrical
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70

# setup, then hold at both corners
# As on the slice, the round only sizes and adds (buffer removal crashed the slice's setup
# repair), and hold is repaired at the endpoints, not ahead of a port's whole fanout.
repair_timing -setup -setup_margin 10 -max_utilization 70 -skip_buffer_removal -skip_gate_cloning
repair_hold 10 -max_utilization 70
