# Slice clock and port edits on the first global route

source flow/lib/eco_clock.tcl
source flow/lib/eco_hold.tcl

# clock leaves
# The limit is 60 ps at TT after routing. Routed TT slew came out at most 1.22 times this
# estimate at SS (1.45 at one queue enable pin), so leaves are split down to 40 ps at SS.
split_clock_leaves 40 0

# Netlist edits through odb leave the estimator with a list of pending nets, and routing the
# split incrementally stopped the session on EST-0104. A full estimate clears that list, and the
# new leaves then get a fresh global route, on which every net is estimated before the next edit.
estimate_parasitics -placement
global_route {*}$grt_options
estimate_parasitics -global_routing
read_constraints func

# port branches
# The estimate placed port registers within 12 ps of their routed offsets at SS and FF, so
# branches are moved to within 35 ps of the mean against the 50 ps allowed.
global_route -start_incremental
delay_early_port_branches core_clk 35 BUFx6f_ASAP7_75t_L 3
# Once split, the bank input leaves sit from 58 ps early to 15 ps late under one clock gate, so
# the early leaves are moved on their own.
delay_early_port_branches core_clk 35 BUFx4_ASAP7_75t_L 2 leaf
speed_late_port_leaves core_clk 30 BUFx12f_ASAP7_75t_L
global_route -end_incremental {*}$grt_options
estimate_parasitics -global_routing
read_constraints func

# late port registers
# The doorbell and refill credit registers still sat 45 to 49 ps after the mean with BUFx12f
# leaf drivers, and their port paths had no setup slack for delay cells (hold -55 ps at FF), so
# they move one buffer stage up the tree.
tap_late_port_registers core_clk 30
estimate_parasitics -placement
global_route {*}$grt_options
estimate_parasitics -global_routing
read_constraints func

# port hold and setup
# This estimate read input hold 9 to 14 ps worse than sign-off, and the walk lookup path into
# the refill PASID 44 ps worse, where the incremental route after repair had read it 64 ps
# better. Setup is therefore repaired here with a wider margin than the stock repair keeps.
global_route -start_incremental
unset_dont_use [get_lib_cells HB*]
mend_port_hold 10 3
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 30
set_dont_use [get_lib_cells HB*]
global_route -end_incremental {*}$grt_options
estimate_parasitics -global_routing
