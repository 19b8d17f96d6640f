# Queue slice

set netlist $::env(FLOW_NETLIST)
set sdc_func $::env(FLOW_SDC_FUNC)
set sdc_shift $::env(FLOW_SDC_SHIFT)
set macros {fakeram_256x128}
set block_views {}
set level partition

# area
set utilization_target 0.50
set cell_area_budget 5000
# Port buffers and repair add about 1% by placement, and the trees and hold buffers 8 to 10%
# more by routing, so the outline is sized for 14% over the netlist.
set area_growth 1.14
# The width of pass 5 (leaf clock gates) is held, since XTA's width and the top's floorplan
# follow it.
set frozen_width 130.032

# macros
set bank_master fakeram_256x128
set bank_channel 24.0
set bank_row_gap 22.0
set macro_halo {1.0 0.54}

# The channel keeps room for the Global ECO beside the slot and compare logic.
set channel_max_density 70

# Port registers, port buffers and later their leaves and delay cells crowd the pin edge,
# among compare registers of u_consume. Uncapped, 10 um windows there reached 89% after the
# trees, so the placer keeps the edge at a lower density.
set pin_edge_depth 12.0
set pin_edge_max_density 55

# layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layers {M4 M6}

# Over every partition the top owns a third of the M6 tracks, as one band of 3.6 um in
# each 10.8 um, between the M6 strap pairs.
set m6_band_period 10.8
set m6_band_width 3.6

# The abstract leaves the top the free M6 tracks within this depth of the pin edge. At 2 and
# 6 um the top's global route kept 177 and 65 overflows just inside the strips, where its
# nets turn from the slices' pins onto M7 across the channel's full tracks.
set m6_pin_access_depth 10.0

# power grid
set pdn_grid flow/lib/partition_grid.tcl
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# scan: chain 0 on the core clock, chain 1 on the ring clock
# The chains follow the clock tree and shift paths are repaired to 5 ps, the rest to 15.
# Stitched by clock arrival on the same placement, 610 delay cells sat on scan inputs after
# the tree repairs and 716 at global route, of 2,347 in all (49.92% utilization). Along the
# tree, 16 and 27, of 1,701 (49.65%).
set scan_chains {0 core_clk 1 ring_clk}
set scan_stitch tree
set shift_hold_margin 5

# placement
# The Global ECO adds its gates beside the slot registers and the compare sites, whose hit
# and match nets synthesis keeps for it. At a density of 0.62 the slot registers and their
# compare gates packed to 68% in 10 um windows at placement and 78% after the trees, against
# 70% for the ECO's room. At 0.50 they reach 54% and 64%.
set place_density 0.50

# Those cells and two levels of the gates feeding them are padded from placement to global
# route, which keeps free sites among them.
set eco_room_cells {{^slot_(page|mask|pasid|loaded)\[} {^u_slots\.} {^u_consume\.check_}
  {^u_consume\.build_status} {^u_walk\.update_match} {^u_walk\.u_pasid_match\.}}
set eco_room_fanin 2
set eco_room_padding 3

# area recovery on the routed database (recover_area.tcl)
# Slice pass 7 read 50.37% against the specification's 50% (91 um2 over); 120 um2 leaves
# the slice at about 49.88%.
set recover_target_um2 120
