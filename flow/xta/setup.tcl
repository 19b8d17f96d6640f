# Translation partition

set netlist $::env(FLOW_NETLIST)
set sdc_func $::env(FLOW_SDC_FUNC)
set sdc_shift $::env(FLOW_SDC_SHIFT)
set macros {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
set block_views {}
set level partition

# area
# The width matches the row of two slices and the spine below it, taken from the slice's
# floorplan. The height was sized from the area at RTL freeze and is held there since, so
# that the top's outline stays as planned; the floorplan reports the utilization it plans.
set utilization_target 0.54
set frozen_height 95.04
set cell_area_budget 3600
set slice_floorplan $flow_build/rqs/1_floorplan.def
set spine_width 12.0
# Port buffers and repair add about 1% by placement, and the trees and hold buffers 8 to 10%
# more by routing, so the outline is sized for 14% over the netlist.
set area_growth 1.14

# macros
set macro_channel 8.0
set macro_halo {1.0 0.54}

# layers
set min_routing_layer M2
set max_routing_layer M6
# Edge pins go on M5 alone. An M3 pin at the edge is only 18 nm wide, and the top's M3 via
# pads beside it broke the corner-to-corner spacing rule (M3.S.6), which the router does not see.
set pin_layers {M5}

# Over every partition the top owns a third of the M6 tracks, as one band of 3.6 um in
# each 10.8 um, between the M6 strap pairs.
set m6_band_period 10.8
set m6_band_width 3.6

# power grid
set pdn_grid flow/lib/partition_grid.tcl
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# scan: chain 0 on the core clock, chain 1 on the ring clock
# The chains follow the clock tree, so that neighbours share their clock down to the leaf or
# the branch above it. 739 of the 11,803 shift paths then read under 15 ps of hold slack at
# the tree stage and 42 under 5 ps (797 and 189 stitched by clock arrival), so shift paths
# are repaired to 5 ps and the rest to 15.
set scan_chains {0 core_clk 1 ring_clk}
set scan_stitch tree
set shift_hold_margin 5

# placement
set place_density 0.65

# routed ECO rounds
# Every round routes every signal net again in detail: the first from a fresh global route,
# later ones on the guides that the nets kept and those of the changed nets, so that the
# wires that the round's edits were judged on change little. On pass 7 rounds that routed the
# changed nets alone (241 cells and 462 nets, then 347 and 775) stopped at pins without
# access (DRT-1231) on flops that they had not touched.
set eco_route_all first
set eco_wires_all 1

# fix stage on the routed database
# Late paths behind long wires get their wires split, the response ports' own slew limit is
# repaired on the extraction, and a leaf whose port registers come over 40 ps after the mean
# goes to SLVT (sign-off allows 50).
set fix_late_wire_ps 40
set fix_repair_design 1
set fix_port_window 40

# area recovery on the routed database (recover_area.tcl)
# XTA pass 7 after its fix stages read 54.14% against the specification's 54% (35 um2
# over); 60 um2 leaves it at about 53.90%.
set recover_target_um2 60
