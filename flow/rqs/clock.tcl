# Slice clock trees

# The banks need 50 ps of hold on every input. Their clock pins are tapped two buffer levels
# above the registers that drive their address, about 60 ps early at SS, so the hold is met
# without a column of delay cells in the channel.
set bank_tap_levels 2
set bank_clock_nets {}
foreach bank [instances_of $bank_master] {
  set iterm [$bank findITerm clk]
  lappend bank_clock_nets [list $bank [$iterm getNet]]
  $iterm disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -balance_levels
repair_clock_nets

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach pair $bank_clock_nets {
  lassign $pair bank root_net
  set address_net [[$bank findITerm {addr_in[0]}] getNet]
  set register [driver_of $address_net]
  while {$register ne "" && ![[$register getMaster] isSequential]} {
    set register [driver_of [[lindex [$register getITerms] 0] getNet]]
  }
  if {$register eq ""} {
    error "no register drives [$bank getName]/addr_in\[0\]"
  }
  set net [[$register findITerm CLK] getNet]
  for {set level 0} {$level < $bank_tap_levels} {incr level} {
    set buffer [driver_of $net]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set net [[$buffer findITerm A] getNet]
  }
  [$bank findITerm clk] connect $net
  puts "[$bank getName] clock taps [$net getName], $level levels above [$register getName]"
}
