XTA pass 6: chains along the clock tree
=======================================

Pass 6 takes XTA's present RTL (f402ac8: DTC SRAM by page parity, fill merge
from registers) through the leaf clock gates of fee8c61 to sign-off. Two
changes came from reading the global route of the leaf gate trial
(``runs/clock_structure.rst``), whose utilization was 54.43% against XTA's
54% and whose 19 first stages on one tree net gave that net's gate pins 64 ps
of clock slew at TT.

Shift paths and their delay cells
---------------------------------

The trial's global route held 1,745 HB4 delay cells, 1,016 of them on scan
inputs. A shift path there, for example from
``u_inv.g_slot[0].u_range.q[2]`` to ``u_inv.intake_count[5]``, ran between
leaves whose clocks part at the tree's root, so the 5% early and late
derates cost the hop 42 ps of skew at FF against 4 ps of pessimism removal,
while clock to output less hold time and uncertainty leaves about 21 ps.
The chains had been stitched in bands of 20 ps of clock arrival, which
counts the arrival but not the shared part of the clock path. Flow of
6d25032: the chains follow the clock tree depth-first, nearest branch first,
so that neighbours share their clock down to one leaf or the branch above
it, and shift paths are repaired to 5 ps of hold margin while the functional
paths keep 15 ps (DR26). On the trial's tree database, restitched both ways:

========================== ================ ===============
scan inputs with hold      by arrival bands along the tree
slack under                (20 ps)
========================== ================ ===============
0 ps                       64               10
5 ps                       189              42
10 ps                      413              242
15 ps                      797              739
========================== ================ ===============

The first stages of the ungated leaves now hang at most three to a tree net
(the worst gate copy pin read 49.4 ps at SS in the tree stage).

Runs
----

The run restarted from the trial's placement (same netlist, floorplan and
placement), on 8 threads to global route and 10 for the router.

======================= ======== ===== ================ ====== =========================
stage                   util (%) cells setup WNS / TNS  hold   HB4 cells (scan inputs)
======================= ======== ===== ================ ====== =========================
trial, tree repairs     54.13    62,052 -2.3 ps / --    -33.9  --
pass 6, tree repairs    53.81    61,260 -3.6 ps / --    -34.5  --
trial, global route     54.43    62,611 -22.1 / -0.63   +12.2  1,745 (1,016)
pass 6, global route    54.17    61,746 -43.5 / -0.30   +4.8   841 (60)
pass 6, routed          54.17    61,746 -63.4 / -5.69   +1.8   --
======================= ======== ===== ================ ====== =========================

At global route the worst setup path ended at ``fill_l0_qid[1]``, whose last
gate drove 23 fF of wire at 373 ps of slew, and the stage left 15 pins over
the 320 ps limit (worst 496 ps). The hold figure at global route is that of
the scan inputs at their 5 ps margin. The router finished with no violation
after 7 iterations (4,179, 3,568, 124, 3, 1, 1, 0) in 52 min 50 s on 10
threads, at 26.2 GB at most.
