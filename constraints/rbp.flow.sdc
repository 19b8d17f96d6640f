# Engine top in the flow: the functional constraints with scan enable free (ps, fF)

source [file join [file dirname [info script]] rbp.func.sdc]

# The mean clock arrivals that the constraints count from need wire parasitics on propagated
# clocks, and a flow session has none when it first reads this file (the reset bounds came out
# 330 ps short after the trees). So the file is read again once they are estimated.
# After global route the estimate comes from the route, since the placement estimate here
# replaced the route's parasitics under the repairs of that stage, and they left hold at -60 ps
# on the south strip, whose clock the route makes later.
# A session that has read extracted parasitics (flow_sdc_keep_parasitics) keeps them, so that
# the budgets count from the registers that sign-off counts from: the top's fix stage, whose
# constraints read on the estimate chose a register 30 ps later at SS than sign-off's choice.
if {[info exists ::clock_tree_built] && $::clock_tree_built && ![info exists ::flow_sdc_keep_parasitics]} {
  set_propagated_clock [all_clocks]
  if {[grt::have_routes] && ![grt::have_detailed_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  source [file join [file dirname [info script]] rbp.func.sdc]
}

# The flow times scan enable as a data input, so that repair buffers its net to the clock
# gates and scan flops. Sign-off holds it by case analysis, low in func and high in shift.
unset_case_analysis [get_ports scan_en]
# Scan enable only changes in shift, at 10 ns, where the top's ports have 3000 ps outside, so
# the flow bounds its paths by the 7000 ps that leaves instead of the core period.
set_max_delay 7000 -from [get_ports scan_en]

# Repair splits a net over the fanout limit into a tree; by slew alone it strings the 7,000
# scan enable loads on one chain of buffers.
set_max_fanout 32 [current_design]
