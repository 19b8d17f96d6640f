Slice pass 6: kept compare nets and room for the Global ECO
===========================================================

Pass 6 rebuilds the slice for the Global invalidate ECO. The synthesis keeps
each compare site's PASID hit, page hit and match as nets (8e0197f, DR27),
and the placement leaves room beside the slot and compare logic, where the
project's own ECO room check (``make own-eco``) had failed on pass 5 with
75.6% near the slots and 88.6% near the compare sites in 10 um windows,
against 70%. The chains follow the clock tree and the shift paths are
repaired to 5 ps of hold margin (DR26), as in XTA. The slice's width is held
at pass 5's 130.032 um (aa8618d), since XTA's width and the top's floorplan
follow it. All runs used 4 threads; the global route database is in the
flow of cf1fda6.

Where the density came from
---------------------------

Pass 5's densest window near the compare sites held 7 compare cells among
28 gate copies, 32 leaf buffers and 56 delay cells that the stages after
placement added beside the port flops and output buffers along the pin
edge. The global placer takes padding only for the whole design, not per
instance (its source reads one global padding), so padding the named cells
changed the global placement not at all, and moved the check's figures by
less than 0.3 points. A density cap over the 12 um along the pin edge took
the edge out of the densest windows. The slot registers and their compare
gates were next: 68% at placement and 78% after the trees at a placement
density of 0.62, and 54% and 64% at 0.50. The named cells and two levels of
their fan-in stay padded by 3 sites from placement to global route, which
the detailed placer honours. Padding's own share was not measured apart.

Runs
----

Utilization in %, setup WNS and hold in ps, TNS in ns. ECO density is the
own check's densest window near the slots and near the compare sites.

=============================== ======== ===== ================ ====== ======================== ===============
run                             stage    util  setup WNS / TNS  hold   delay cells (scan ins)   ECO density
=============================== ======== ===== ================ ====== ======================== ===============
pass 5, for reference           3_place  46.95 -52.0 / --       +9.5   --                       65.8 / 64.9
pass 5                          5_1_grt  49.62 -29.7 / --       +11.5  1,441 (701)              75.6 / 88.6
new netlist, pass 5's flow      3_place  46.73 -53.9 / -0.18    +11.3  --                       68.1 / 71.0
with padding of 2 sites         3_place  46.73 -53.9 / -0.18    +11.3  --                       68.3 / 70.8
edge cap, padding 3, 0.62       4_cts    49.11 +1.7             -41.8  1,204 (13)               77.8 / 77.8
edge cap, padding 3, 0.62       5_1_grt  49.20 -16.6 / -0.12    +5.2   1,304 (20)               77.8 / 77.8
density 0.50 (pass 6)           3_place  46.81 -41.1 / -0.18    +12.1  --                       54.0 / 54.0
density 0.50 (pass 6)           4_cts    49.55 +6.4             -38.4  1,563 (16)               64.1 / 64.1
density 0.50 (pass 6)           5_1_grt  49.65 -16.4 / -0.11    +5.2   1,701 (27)               64.2 / 64.2
same placement, arrival bands   4_cts    49.78 +10.2            -38.4  2,118 (610)              --
same placement, arrival bands   5_1_grt  49.92 -14.5 / -0.10    +15.0  2,347 (716)              --
=============================== ======== ===== ================ ====== ======================== ===============

The hold at global route of pass 6 (+5.2 ps) is on scan inputs, as the 5 ps
shift margin allows. Overflow was 0. The global route stage split 9 clock
leaves and added 70 port hold delay cells and 47 mended ones. The chains
measure 30,553 um along the tree, against 26,964 um on pass 5. At global
route the port offsets read -10.8 to +18.5 ps at SS (pass 5 by the same
script: -17.6 to +16.9) and the worst register clock pin slew 47.0 ps at TT
(pass 5: 46.8), from a scratch script outside the repository on a fresh
global route. All nine items of the own ECO room check pass at global route.

Stage run times at 4 threads: floorplan 12 s, power grid 55 s, placement
292 s, trees 596 s, tree repairs 163 s, global route 400 s, at 2.1 GB at
most.

On a run of the same flow before the last settings, the global route stage's
leaf split (``flow/rqs/grt_eco.tcl``) put a copy of a bank channel leaf
buffer on a gate copy's output net 23 um from the gate, and the port offset
read +95.6 ps at SS. Pass 6 does not show it, but the same split ran on 9
leaves there.
