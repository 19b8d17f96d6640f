# Queue slice in the flow: the functional constraints with scan enable free (ps, fF)

source [file join [file dirname [info script]] rqs.func.sdc]

# The flow times scan enable as a data input, so that repair buffers its net to the clock
# gates and scan flops. Sign-off holds it by case analysis, low in func and high in shift.
unset_case_analysis [get_ports scan_en]
# Scan enable only changes in shift, at 10 ns, where a partition pin has 4000 ps outside, so
# the flow bounds its paths by the 6000 ps that leaves instead of the core period.
set_max_delay [expr {10000 - $shift_port_delay}] -from [get_ports scan_en]

# Repair splits a net over the fanout limit into a tree; by slew alone it strings the 7,000
# scan enable loads on one chain of buffers.
set_max_fanout 32 [current_design]
