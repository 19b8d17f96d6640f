# ECO round of the slice: slew, setup and hold on the routed parasitics

# The leaf clock gates leave no clock or port branch edits to make here.

# electrical
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70

# setup, then hold at both corners
# Buffer removal crashed the setup repair on the routed slice (SIGSEGV in
# rsz::Resizer::stitchTrees from UnbufferMove), so the round only sizes and adds.
repair_timing -setup -setup_margin 10 -max_utilization 70 -skip_buffer_removal
# A delay cell ahead of a port's whole fanout (mend_port_hold) put the fill_ inputs' loads
# at 590 ps of slew, so the round repairs hold at the endpoints only, and shift paths to the
# level's shift margin.
source flow/lib/hold.tcl
repair_hold 10 -max_utilization 70
