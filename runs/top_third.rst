The top in pass 3
=================

Pass 3 takes the top from its netlist to GDS on the views of the partitions'
final databases of pass 2 (``ABSTRACT_STAGE=6_final``, the partitions finished
without their ECO round). The RTL is the frozen RTL with one change in the
top, at 3f2bf70 (below). The flow is that of 47dee00 to 167788e, built in a
clean clone with its own build folder, 8 threads. Figures come from
``reports/*.rpt`` and the logs of each stage, and from ``signoff run`` on the
final database (``build/signoff/rbp``).

Response store enables
----------------------

After the trees of pass 2 the response store clock gates missed setup by
171 ps, because their enables read ``rsp_ready`` through the bypass logic.
Each store entry at the write pointer now loads on every returned record,
pushed or bypassed. A bypassed record leaves the pointer where it is, so the
entry is written again before it can be read, and the ports see no change.
The testbench's twelve runs pass on it (``tests/run_bench.sh``), and sign-off's
equivalence, bench and gate-level runs pass on the top.

Reset bounds
------------

The reset inputs count their input delay from a reference register, whose
clock latency stays in the arrival under ``set_max_delay
-ignore_clock_latency``. The bound is now one period plus the clock's mean
arrival. The flow read the constraints before it had clock parasitics, which
gave a mean of 371 ps for a real 697 ps, so the flow's constraint file now
estimates them and reads the functional file again::

    first read: 0.0
    second read: 696.9   (370.8 before the flow file read it again)

Sign-off's reset path has +222 ps (``timing/func/SS/setup.rpt``).

Clock trunk
-----------

A BUFx16f trunk now runs down the spine from the clock port, one buffer at
the height of each partition's clock pin. The trunk brought the south slices
from 369 ps to 347 ps against their target of 162 ps, still late, so the
stage starts the top's own tree later: five BUFx4 between the port and the
tree's root move the top registers' mean from 550 to 744 ps at SS, and the
taps are chosen again (``logs/4_1_tree.log``)::

    top tree delayed by 5 buffers: mean core_clk arrival 744.1 ps
    u_rqs0/core_clk taps clock_delay_net_17165: 348.3 ps, target 355.8 ps
    u_rqs1/core_clk taps clock_delay_net_17165: 356.9 ps, target 355.8 ps
    u_rqs2/core_clk taps clock_trunk_net_2: 357.9 ps, target 355.8 ps
    u_rqs3/core_clk taps clock_trunk_net_2: 348.4 ps, target 355.8 ps
    u_xta/core_clk taps clock_delay_net_17165: 280.0 ps, target 296.3 ps

The cost is 195 ps more insertion at the top, which the 5% derate turns into
about 10 ps on each path between the top and a partition. The trunk itself
is slow (about 350 ps to the south slices for 490 um), because each buffer
drives 200 um of wire. More trunk stages would bring the top's mean down.

Global route
------------

The 2,054 overflows of pass 2 sat in M6 gcells over the slices' edges
beside the north slices' response pins (``cons_rsp_data``, 1,113 of the
overflow sources). A partition's M6 is open to the top only in the reserved
bands, and the north slices' response buses must use them to reach M7 over
the slices. Cutting notches in the blockages at the slices' M6 pins changed
little (1,994), so the pins were not the cause. Taking the global router's
15% adjustment off M6 and M7 was (probes on pass 2's tree database, ten
congestion rounds)::

    adjustment M4-M5 / M6-M7    total overflow   M6     M7
    0.15 / 0.15                  2,054           1,697  209
    0.15 / 0.00                    360             210  119
    0.00 / 0.00, 20 rounds         387              --   --

The top now routes with the second setting and ``-allow_congestion``. With
the overflow left, the incremental router stopped the repairs (GRT-0232,
after 25 minutes in repair_design), so the top repairs on the first route's
parasitics and then routes again in full (``grt_incremental 0``).

============================ ========= ========= ========= ========= ======== =======
stage                        cells     cell area setup WNS setup TNS hold WNS overflow
============================ ========= ========= ========= ========= ======== =======
placed                       16,907    2,602 um2 +21 ps    0         +41 ps   --
trees built                  19,247    2,975 um2 -65 ps    -0.56 ns  +15 ps   --
global route, first          --        --        -69 ps    --        -53 ps   364
global route, repaired       19,801    3,035 um2 -50 ps    -0.37 ns  -6 ps    268
detailed route guides        --        --        --        --        --       322
final (extracted, flow)      19,801    3,035 um2 -65 ps    -0.28 ns  -3 ps    --
============================ ========= ========= ========= ========= ======== =======

Detailed route
--------------

The router took 1 h 07 min on 8 threads (peak 28.7 GB) and ended with no
violation at its 30th iteration::

    iteration 0: 8,838   1: 1,721   2: 1,139   3: 84   4: 36   5-7: 35
    stubborn and guide iterations: 10, 9, ... 2, then 0

The finish stage ran without its ECO round (``ECO=0``), so the delay cells
that hold repair put on ``cons_hdr_rsp_ready`` ahead of its fanout stay, and
``flow/rbp/eco.tcl`` (which takes such cells out) has not run. The die is
282.1 x 522.7 um and the layout picture is ``runs/rbp_final_pass3.png``.

Sign-off
--------

``signoff run -j 9 --record signoff/rbp.toml`` at 2c0ef62 on the final
database, with the partitions' views of pass 2. The first run, before the GDS
fix, found the mirrored slices out of place::

    fail gds/cells: 4 cells differ between the GDS and the database: u_rqs1 (rqs)
      is not at its place in the GDS, u_rqs3 (rqs) is not at its place in the GDS,
      only the GDS has a rqs at 147.054 24.000 um, only the GDS has a rqs at
      147.054 224.064 um

The DEF reader mirrored each FN slice about its placement point, since the
abstract's cell has no layout when the DEF is read. The merge now moves each
partition instance into its outline (2c0ef62). The open items of the second
run::

    fail setup/func/SS: -0.055368 ns (at least 0), u_xta/fill_l0_inv to
      fill_data[29]$_DFF_P_/D; 8 of 9544 endpoints miss, by 0.212 ns in all
    fail hold/func/FF: -0.011551 ns (at least 0), fill_data[213]$_DFF_P_/QN to
      u_rqs2/fill_data[85]; 14 of 9542 endpoints miss, by 0.08257 ns in all
    fail removal/shift/SS: -0.02603 ns (at least 0), ring_rst_n to
      u_ring_reset_sync.sync_stage2$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
    fail port_skew/func/SS/core_clk: 0.079731 ns (at most 0.05),
      u_refill_spine.entry[35]$_DFF_P_/CLK at 0.584, mean 0.6637; 4 of 342 port
      registers over
    fail slew/func/TT: 126.66 ps (at most 60), inv_release[6]$_SDFF_PN0_/CLK;
      39 of 4141 pins over
    fail slew/func/SS: 27 pins over; worst u_refill_spine.entry[128]$_DFF_P_/D
      0.4887 ns (at most 0.32)
    fail lef/rqs: 1 differences from the LEF that the layout was made with: the
      obstructions on M6

Every other check that had run when this record was written passed on its
own items (placement, size, grid, structure, design, macros apart from the
M6 obstruction, equiv, lvs, crossings, parasitics, corners, power, routing,
antenna, bench, ir, rtl, coverage, constrained, exceptions, sdc, gatesim,
mutants). Their failures in the run were the stale pending rows of pass 2,
which are now removed. The run's figures are the ``rbp`` rows of
``runs/signoff.csv``.

The DRC deck took 56 minutes on 308 of the die's 1,537 windows and found one
rule broken that stock blocks keep::

    fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm'
      at (161.99, 518.92) in rbp, (162.00, 518.93) in rbp, (221.39, 518.92) in
      rbp and 1 more; stock blocks have none

Both places lie inside XTA, 0.25 um below its north edge. XTA puts its north
and south pins on M3 and M5 in turn. The pin ``inv_req_data[113]`` is an
18 nm M3 shape (XTA leaves the bit unread, so no wire of its own reaches it),
and another net's VIA23/VIA34 landing pad ends 15 nm to its left and 13 nm
below it, 19.8 nm corner to corner. ``tr_cpl_data[97]`` is the same case. The
router has no corner rule for M3, so it did not see the pin's corner. XTA's
own deck run drew other windows and missed both. The fix goes into XTA's
floorplan: its edge pins move to M5 alone, as the kit's stock flow places
them, and XTA is built again (pending row ``rbp:drc``).

Flat timing
-----------

``scripts/own/flat.sh`` read the final netlists of the three levels with
sign-off's parasitics (the slice and XTA from their pass 2 sign-off, the top
from the run above), one mode and corner a session. Every session fails::

    own-flat func SS:  setup WNS -0.106 ns, TNS -6.203 ns, 328 endpoints;
                       hold WNS -0.065 ns, 63 endpoints
    own-flat func FF:  setup met (+0.159 ns); hold WNS -0.097 ns, 250 endpoints
    own-flat shift SS: setup met; hold WNS -0.038 ns, 12 endpoints
    own-flat shift FF: setup met; hold WNS -0.095 ns, 29 endpoints
    FAIL parasitics 2244 drivers without parasitics, 5 partitions and the top read

The worst crossing paths are XTA's fill outputs into the top's spine flops
(setup -45 ps, hold -65 ps at SS) and the scan inputs into the south-west
slice (hold -97 ps at FF). Most of the setup endpoints lie inside XTA, whose
own sign-off misses by 99 ps. The 2,244 drivers without parasitics were not
traced to their cause; their delays are the timer's estimate without wire
load, so the figures are optimistic there.

These figures read the crossing nets without the piece from the other
level, because the top's parasitics were read last. With the top read first
and the partitions joined onto it, func SS setup is -93 ps and hold -12 ps,
func FF hold -21 ps, and shift hold -29 ps at SS and -13 ps at FF
(``runs/flat_parasitics.rst``).

Not run or still open
---------------------

* The top's ECO round.
* The top's database holds the partitions' abstracts without their M6
  obstruction, which it reads so for global routing (blockages stand in its
  place). Sign-off's macros check sees the difference from the hand-off LEF.
* The partitions' views are those of pass 2's final databases; the
  partitions' ECO round did not finish (``runs/eco_round.rst``).

Pass 4 to global route
----------------------

Pass 4 builds the top's own clock from leaf clock gates, as the partitions'
(214 gate copies of the 34 gates, 34 ungated first stages, one tree builder
run over ``core_clk`` and ``ring_clk``). Leaves more than 15 ps ahead of the
90th percentile leaf input take BUFx4 pads (242), and the partition taps no
longer take leaf, tap or delay chain nets as candidates; a tap takes the
latest candidate that is not late, and early taps take pads. The
synchronizer pair trace runs through up to eight cells at the top (hold
cells on a shift path out of a first stage had hidden its second stage),
and ``scan_mode`` gets one electrical repair with its case analysis off
(its wire to the reset bypass muxes had 570 ps of slew). The run used the
slice's pass 5 views and views of XTA's global route database of its leaf
gate trial (``ABSTRACT_STAGE=5_1_grt``), 1 to 2 threads.

=================== ====== ========== =============== ================ ========
stage               cells  cell area  setup WNS / TNS hold WNS / TNS   overflow
=================== ====== ========== =============== ================ ========
placed              17,002 2,614 um2  -116 ps         +40 ps           --
trees, repaired     18,660 2,936 um2  -41 / -0.18     -13.5 / -0.09    --
first global route  --     --         -48             -60 / -4.06      363
global route        18,750 2,954 um2  -17.3 / -0.06   -60.2 / -4.97    403
=================== ====== ========== =============== ================ ========

At the placement estimate of the global route database, the core registers
arrive between 639 and 670 ps at SS (5th to 95th percentile; the first tree
gave 531 to 623 ps), the slice taps at 365 to 376 ps against 372 ps and
XTA's at 419 ps against 416 ps. 19 port registers are over 50 ps of skew,
most on the ring clock, whose tree carries the partitions' ring pins as
sinks; two ring clock pins read over 60 ps at TT (worst 256 ps at
``u_ring_egress.skid_data[0]``). The hold misses are on the consume request
inputs into the south strip (-60 ps), ``u_inv_gather`` (-57 ps) and the
refill spine (-56 ps), 16 pins are over 320 ps (worst 462 ps on
``cons_rsp_data`` from the north slices to the response muxes), and 378 of
the 403 overflows are M6 gcells of no capacity at the north slices'
spine-side edges, nearly all at the access to one ``cons_rsp_data`` pin.
Four other trials were stopped or dropped: ring taps of a BUFx16f and a
BUFx24 at each partition's ring pin (705 ps of slew at the taps), 143
BUFx12f repeaters at partition outputs over 150 um from their loads (the
``cons_rsp`` pins kept 501 ps), trunk repeaters every 70 um (no gain at the
south slices) and leaves balanced to the latest leaf (792 pads, setup
-78 ps at the first global route). The top was not routed: its hold, port
skew, slew and overflow are open.

Pass 4, second round at global route
------------------------------------

The top's flow constraint file estimated parasitics from placement when the
global route stage read it again after the top's edits, so every repair of
that stage ran on placement figures: it saw -13 ps of hold where the route
gave -60 ps. The file now takes the global routes' parasitics once a global
route exists. The ring clock pins of the partitions come off the ring tree,
which then carries only the top's 272 ring registers, and get a trunk of
their own (port, channel, spine, then branches to the north and south
slices and XTA) with a buffer beside each pin padded to its target; ring
tree nets over 150 ps of sink slew take a BUFx12f among their far sinks,
and ring leaves more than 20 ps early take pads. Run I used the final views
of slice pass 6 and views of XTA pass 6's first ECO round; figures of port
skew, clock pin slew and slew pins come from a scratch script outside the
repository, on the global routes' parasitics.

=================== ====== ========== =============== ================ ========
stage (run I)       cells  cell area  setup WNS / TNS hold WNS / TNS   overflow
=================== ====== ========== =============== ================ ========
trees, repaired     18,472 2,918 um2  -3.8 / -0.01    +0.8 / 0         --
global route        18,698 2,950 um2  +1.4 / 0        -19.4 / -0.65    374
=================== ====== ========== =============== ================ ========

The ring clock now meets its targets at global route (ring port registers
within 25.3 ps at SS, worst clock pin slew 54.7 ps at TT); one core port
register (``u_header_response.g_store[0].entry[45]``) is 95 ps late. Hold
misses are those that repair left (RSZ-0064) on the refill spine entries,
where the hand mending finds too little setup slack. The overflow sits at
the north slices' spine-side edges: every ``cons_rsp_data`` M6 pin of the
slice lies outside the reserved M6 bands, the spine is about 85% full
vertically there, and the top's M7 strap pair beside the west slices' pin
edge leaves four M7 columns. Trials of a plain reroute (548) and the other
global router (502) did not help, and trimming the M6 blockage at the pin
edge (246) is not legal. 18 pins are over 320 ps, on the same
``cons_rsp_data`` nets, routed around the congestion. A clock wire repair
limited to 80 um made hold worse (-30 ps) and was taken out. Not routed.
