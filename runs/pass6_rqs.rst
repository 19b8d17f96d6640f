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

Route, ECO round and sign-off
-----------------------------

The global route database of the table above was routed on 12 threads in
16 min 51 s at 20.8 GB, with no violation after 6 iterations (11,752,
1,712, 966, 26, 3, 3, 0). Its extraction read setup -17.1 ps and hold
+3.4 ps. The routed ECO round (flow of ae75222, 10 threads, 14 min 44 s,
21.2 GB) resized 82 cells and added 8 hold buffers, and its incremental
route ended clean after 5 iterations. The final database reads utilization
49.66%, setup +9.8 ps and hold +5.3 ps in the flow's own extraction.

``signoff run -j 5 signoff/rqs.toml --record`` on the final database
(23 min 25 s) gave ``SIGNOFF PASS rqs``, 27 checks:

====================================== ==========================
figure                                 pass 6, sign-off
====================================== ==========================
setup slack / hold slack               +10.4 ps / +5.3 ps
port skew / clock pin slew             18.1 ps / 38.8 ps
cell area, utilization (own script)    6,519.7 um2, 49.66%
IR drop / power (TT workload)          0.56% / 28.6 mW
coverage, lines and branches           98.9% / 97.4%
mutants, all and control               90% / 85%
====================================== ==========================

The project's own ECO room check passes all nine items on the final
database with the sign-off's TT parasitics: 64.2% in the densest window
near the slots and near the compare sites, slot leaves 27.7 ps and the
slice control leaves 20.2 ps of clock pin slew at TT against the 52 ps bar.
