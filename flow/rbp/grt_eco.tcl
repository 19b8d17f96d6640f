# Top edits on the first route's parasitics

# reset synchronizers
# Shift mode times the reset ports as data from the mean arrival, and the ring synchronizer is
# clocked 57 ps after the reference register, so its removal check missed by 26 ps at SS. The
# synchronizers' reset pins get a delay cell of their own behind each port. With an HB2xp67
# the ring synchronizer's removal still missed by 17 ps at FF on the routed top, so its cell
# is an HB4xp67 (about 46 ps at FF against 20).
foreach {domain delay_cell} {core HB2xp67_ASAP7_75t_L ring HB4xp67_ASAP7_75t_R} {
  set pins [get_pins u_${domain}_reset_sync.sync_stage*/RESETN]
  if {[llength $pins] != 2} {
    error "u_${domain}_reset_sync: [llength $pins] reset pins found, 2 expected"
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name ${domain}_reset_delay \
    -net_name ${domain}_reset_delay_net
}

# scan mode
# Repair skips a net under case analysis, and scan mode is held low in func, which left its
# wire to the reset bypass muxes at 570 ps of slew. Its case comes off for one electrical
# repair here, and the stage reads the constraints again afterwards.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 20
