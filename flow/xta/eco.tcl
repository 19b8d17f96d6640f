# ECO round of the translation partition: clock leaves and port branches, then slew, setup and hold

source flow/lib/eco_clock.tcl
source flow/lib/eco_hold.tcl

# clock leaves
# The slew limit is 60 ps at the typical corner. Leaves are judged at the slow corner, which
# reads up to 8 ps higher.
refresh_parasitics [split_clock_leaves 55]

# port branches
delay_early_port_branches core_clk 35 BUFx6f_ASAP7_75t_L 3
speed_late_port_leaves core_clk 30 BUFx12f_ASAP7_75t_L

# The port budgets count from the mean arrival, which the edits above move.
read_constraints func

# electrical
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70

# setup, then hold at both corners
# Setup repair stopped at its first move on a net that the incremental global route could
# not place (GRT-0703). Without buffer removal and gate cloning it runs through.
repair_timing -setup -setup_margin 10 -max_utilization 70 -skip_buffer_removal -skip_gate_cloning
# The 15 ps margin covers the new wires, which are only estimated here.
mend_port_hold 15 3
repair_timing -hold -hold_margin 15 -max_utilization 70
