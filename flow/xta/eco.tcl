# ECO round of the translation partition: slew, setup and hold on the routed parasitics

# The leaf clock gates leave no clock or port branch edits to make here.
source flow/lib/hold.tcl

# electrical
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70

# setup, then hold at both corners
# As on the slice, the round only sizes and adds (buffer removal crashed the slice's setup
# repair), and hold is repaired at the endpoints, not ahead of a port's whole fanout.
repair_timing -setup -setup_margin 10 -max_utilization 70 -skip_buffer_removal -skip_gate_cloning
repair_hold 10 -max_utilization 70
