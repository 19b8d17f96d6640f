Pass 7: the mended RTL
======================

Pass 7 lays out the RTL of 793fbe4, which mends four faults found at the
ports: an invalidation without PASID now matches every queue in a slice, a
PASID change marks the queue's requested entries stale, a stray translation
completion is judged against the tags outstanding at its transfer, and
``rr_in_ready`` waits for hop 0 to re-arm after a ring reset. The slice and
XTA were run from their netlists with ``make pd-partitions`` in a clone of
d6cd33e (flow unchanged since pass 6 but for the top's fix stage), 4 threads
for the stages and 8 for the detailed routes and routed rounds, the two
flows side by side under the route lock.

Synthesis
---------

========== ============ ======== ============= ==========================
level      logic cells  flops    cell area um2 before the mend (c64609c)
========== ============ ======== ============= ==========================
slice      37,464       7,338    5,380.7       35,799, 7,145, 5,151.8
XTA        52,514       11,807   7,449.3       52,292, 11,803, 7,421.3
top        13,841       4,141    2,072.6       not synthesized again
========== ============ ======== ============= ==========================

The slice grows by 229 um2. Synthesized apart, the PASID match rule costs
22 um2 and the stale counts (six flops a queue, loaded through the queue's
own occupancy update and counted down through a decrement shared by the
consume check) 207 um2. A first form of the stale logic, with a
multiplexer that read the written queue's PASID for the compare and a
decrement in every queue, cost 337 um2; the QCFG write now waits for the
slice's queue read port, which already carries the PASID.

Slice
-----

=========================== ===== ================ ====== ============
stage                       util  setup WNS / TNS  hold   time
=========================== ===== ================ ====== ============
placement                   47.91 --               --     6 min 44 s
global route                50.36 -17.6 / -0.24    +5.2   11 min 11 s
routed, extracted           50.36 -4.4 / -0.01     +1.6   33 min 33 s
ECO round, extracted        50.37 +10.5 / 0.00     +1.6   16 min
=========================== ===== ================ ====== ============

Setup and hold in ps, TNS in ns. The detailed route took 7 iterations
(11,350, 1,687, 961, 42, 5, 5, 0) in 30 min 27 s at 19.6 GB, slowed by
XTA's stages and a CI run beside it (pass 6: 16 min 51 s on 12 threads).
The round changed 12 cells and routed 24 nets again, clean after 6
iterations, at 21.2 GB. Its final extraction waited 85 minutes for XTA's
round, which held the route lock, and was run by hand in a copy of the
slice's folder (1 min 37 s) so that the sign-off and the Global ECO could
start.

Its sign-off (``signoff run -j 5 signoff/rqs.toml --record``, 26 min 55 s)
gives ``SIGNOFF PASS rqs`` with 27 checks passed: setup +4.8 ps at SS in
functional mode (the flow's extraction read +10.5 ps), hold +5.2 ps at FF
and +14.6 ps at SS, port skew 24.0 ps, clock pin slew 42.7 ps at TT, IR
drop 0.54% (3.8 mV), 28.6 mW, no DRC marker, lines and branches covered
98.9% and 97.5%, mutants caught 90% and 85%. A first start failed the
crossings check, whose entry for the unnamed copy of the ring node's read
pointer named pass 6's synthesis (``_67375_``); the mended RTL's synthesis
calls it ``_70900_``, and XTA's ``_92862_``.

The utilization of 50.37% (own script) misses the specification's 50% by
0.37 points. Pass 6 of the same flow read 49.66%, and the mend's 229 um2
are 1.74 points of the slice's 13,129 um2 of free area before repair.

XTA
---

XTA reached global route at 53.95% with setup -14.6 ps, and its detailed
route took 7 iterations (24,274, 4,650, 3,953, 157, 3, 3, 0) in 52 min 55 s
at 24.9 GB. Its extraction read setup -52.4 ps (TNS -1.87 ns) and hold
+4.2 ps. The first routed round resized or added 241 cells and routed 462
nets again. Its detailed route stopped twice at a pin without access point
(DRT-1231: ``u_lookup.l1_read[0]`` scan enable, ``u_inv.u_intake.entry[716]``
data), and the third run left 6,762 markers (3,480 shorts, 2,130 end-of-line
keep-outs) spread over the whole block that 60 iterations did not move. The
round's fall-back, routing the 1,951 nets named in the markers again from
their guides, ended on the same 6,762 markers, and the run was stopped.

The top's fix stage of pass 9 had met the same two symptoms on the top and
found the non-default rule of the root clock nets behind them. A second
trial of XTA's first round lifted that rule from the 6 nets that carried it
and kept their wires, and stopped at the same pin without access point
(``u_lookup.l1_read[0]`` scan enable) in its first detailed route, so the rule is
not the cause here. The trial was stopped and the change was not kept. A
third session ran the round's edits alone and wrote their database: beside
that flop every cell stands where the routed database has it, and its scan
enable net was not touched by the round. The round's edits include nine
new wire split buffers from ``split_slow_wires``, whose changes since pass 6
(clock nets skipped, partition bus inputs found) XTA's rounds had not run
with before. XTA's global route picture (``xta_pass7_congestion.png``) shows
usage near capacity over the block's centre, between about 60 and 240 um
from its west edge, which is where the 6,762 markers lie (all but 44 of them
at x 60 to 240 um), so the round's reroute meets the most crowded region.
XTA's rounds were then run again from the same routed database, as below.

XTA's routed rounds, second attempt
-----------------------------------

The router keeps its state through a stop at a pin without access point: in
the first attempt's log, the second detailed route began at the 2,830
markers where the first had stopped, and the third at the 6,762 of the
second. So the stop now ends the route's session, and the detailed route of
a round runs in a session of its own (``flow/lib/eco_route.tcl``), which
takes the route lock alone and, at such a stop, strips that net's wires too
and hands the database to a fresh session. XTA's rounds also route every
signal net again: the first from a fresh global route, the later ones on the
guides that the nets kept and those of the changed nets.

=============================== ================ ====== ===== =============
database                        setup WNS / TNS  hold   util  route
=============================== ================ ====== ===== =============
routed (pass 7, above)          -52.4 / -1.87    +4.2   --    --
first round, extracted          -75.7 / -1.46    +0.5   54.01 42 min 36 s
second round, extracted         -59.2 / -0.27    +4.5   54.11 41 min 35 s
=============================== ================ ====== ===== =============

Setup and hold in ps at SS and FF on the flow's extraction, TNS in ns, route
time of the detailed route on 8 threads. The first round (241 cells, 9 slow
wire buffers) routed every one of its 62,769 signal nets clean in 7
iterations (24,301, 4,733, 3,626, 120, 3, 3, 0) at 26.8 GB. Its repair had
read +5 ps on the estimate, and the reroute left read data nets of the DTC's
SRAMs at 337 um with 138 vias, from the macro's pin to loads 140 to 180 um
away (``dtc_rdata_a[142]``, 328 ps of wire on a path 76 ps short).
``split_late_wires`` now gives such wires a buffer half way when the wire
alone is over 50 ps on a missing path. The second round (347 cells, 14 slow
wire and 13 late wire buffers, 57 delay cells for hold) first routed its 775
changed nets alone and stopped at a pin without access on a flop it had not
touched (``u_inv.u_intake.entry[1945]`` data), so it was run again with every
wire taken off and routed clean in 8 iterations at 24.7 GB.

A third round was not run, since each takes about 50 minutes and the top
waited for XTA's views. XTA's sign-off on the second round
(``signoff run -j 4 signoff/xta.toml --record``) gives ``SIGNOFF FAIL xta``
on three checks:

* slack: setup -59.2 ps at SS on 16 of 24,981 endpoints (TNS -0.26 ns), from
  ``probe_index[1]`` into ``u_lookup.l2_port_frame[54]`` through 17 cells and
  a late wire buffer at the end; output setup -8.1 ps at ``fill_l1_index[0]``;
* electrical: the output ``inv_cpl_data[32]`` at 195.1 ps against its 160 ps
  limit, and ``_65321_/B`` at 331.7 ps against 320 ps;
* clocks: port skew 50.1 ps against 50 ps at SS (``fill_l1_data[97]``, one of
  982 port registers).

The misses lie in the crowded centre of the block, where the reroute takes
long detours, and the rounds repair setup by sizing only (buffering in a
routed round stopped the slice's and XTA's earlier rounds). They stay open.
The scan shift simulation of XTA's final netlist passes through both chains
(11,749 shift cycles).

Top (pass 10)
-------------

The top's tenth pass was laid out from its netlist of the mended RTL (13,841 logic cells,
4,141 flops), first with views of the slice's final database and XTA's
routed one (``ABSTRACT_STAGE=5_route``, so that it could start while XTA's
rounds ran), then, from its fix stage on, with the final views of both. The
two XTA abstracts are the same file. The stages ran by hand with the
commands of ``flow/flow.mk``, 4 threads up to global route and 8 for the
routes.

=============================== ================ ======= ======== =============
stage                           setup WNS / TNS  hold    overflow time
=============================== ================ ======= ======== =============
global route                    -22.2 / -0.07    +13.4   14       13 min 9 s
routed, extracted               -33.7 / -0.17    +1.9    --       DRT 36 min 59 s
routed round, extracted         -31.8 / -0.07    -39.8   59       DRT 49 min 6 s
fix stage, extracted            -5.0 / -0.01     -4.3    --       27 min 40 s
=============================== ================ ======= ======== =============

Setup and hold in ps at SS and FF on the flow's extraction (scan enable
free, so hold includes shift paths), TNS in ns. The first detailed route
took 21 iterations at 15.4 GB. Its extraction left 69 pins over the slew
limit, up to 558 ps at ``fill_data[123]``. The routed round (885 cells: 542
long wire and 4 slow wire buffers among them) routed all 22,372 signal nets
again from a fresh global route, clean after 21 iterations at 24.4 GB, and
left setup at -31.8 ps (``u_consume_spine.head_qid[0][6]``) and hold at
-39.8 ps on a shift path into ``fill_data[18]``. The fix stage, on the final
views, gave one partition output a buffer beside its pin and 14 slow wires a
buffer half way, put 74 delay cells on hold paths and 88 on paths out of a
partition (18 ps margin), sized on the setup paths, and routed the nets it
touched with the 19 root clock nets' rule lifted: 764 markers, clean after 7
iterations (21 min 14 s, 15.4 GB).

The top's sign-off (``signoff run -j 4 signoff/rbp.toml --record``) and the
revision's (``signoff/rbp_eco.toml``, the same top database with the
revision slice's views and GDS) were stopped before their DRC checks ended,
the revision's after 25 checks, to land this work; neither gave its final
line or recorded its figures. Both failed two checks that had reported:

* slack: func setup +16.4 ps at SS and hold +28.0 ps at SS, but hold
  -4.3 ps at FF on the scan hop from ``fill_data[10]`` into
  ``fill_data[18]`` SI, which the fix stage's own summary had left at
  -7.5 ps; in shift mode the removal of ``ring_rst_n`` at
  ``u_ring_reset_sync.sync_stage1`` misses by 26.8, 44.5 and 50.7 ps at SS,
  TT and FF, and its hold into ``u_sync_status.sync_stage1[6]`` by 22.2 ps at
  FF. ``scan_mode`` passes the reset port to the flops, the shift
  constraints time it as an input with no delay against the port budget's
  reference register (clocked 104 ps before the synchronizer's first stage),
  and the flow reads the functional constraints, which take the reset's
  release as asynchronous, so no stage repairs that path;
* clocks: 75.3 ps of slew at TT on the clock pin of ``link_data[181]``
  against 60 ps.

The other checks that reported passed, electrical, routing, LVS, IR drop
(VDD 1.45%, VSS 1.54%), bench, coverage, gatesim and equivalence among them.
The own scripts read channels 9.98 to 12.0 um (pass) and SLVT 4.8% (pass).
Flat timing fails: func setup -59 ps at SS inside XTA (as its own sign-off),
func hold -4 ps at FF, a boundary hold of -0.000 ps at FF from the top's
``link_data`` registers into XTA's ``ring_in_data``, and shift hold -15 ps at
SS and -22 ps at FF from ``ring_rst_n``. The scan shift simulation through
all 12 chains of the three final netlists passes.

The pictures of pass 7 are ``rqs_pass7_density.png``,
``rqs_pass7_congestion.png`` and ``rqs_pass7_clock.png`` for the slice, and
the same three with ``xta_`` for XTA, and ``rbp_pass10_density.png``,
``rbp_pass10_congestion.png`` and ``rbp_pass10_clock.png`` for the top
(``make pictures-rqs``, ``-xta``, ``-rbp``).

Fix stages on XTA and the top
-----------------------------

The fix stage (``flow/lib/eco_fix.tcl``) now serves XTA as well as the top.
It starts from the final database and its extraction, edits only what misses,
and gives only the nets it touched to the detailed router, which runs in a
session of its own (``eco_route.tcl``) and starts again clean after a stop
at a pin without access point. Both levels take two such stages. The runs
below were made stage by stage with the commands of ``flow/flow.mk`` at
8 threads, in the order XTA, top, XTA, top, under the route lock.

XTA's first stage read -59.2 ps at SS on its start. Sizing under the
incremental global router (107 cells resized, 9 pin swaps) brought the
estimate to -8.8 ps. One SRAM read data net (``dtc_rdata_a[20]``, 193 ps of
wire) got a buffer half way, the constant ``inv_cpl_data[32]`` got a
BUFx6f in place of the BUFx2 behind its tie cell (195 ps of slew against
160 ps), slew repair added 4 buffers and 36 wire splits, and two leaves
whose port registers came up to 50.1 and 42.9 ps after the clock's mean
took their gate and buffer in SLVT. Hold took 13 delay cells. The edits
changed 76 cells and 151 nets. The first route session stopped at a pin
without access point on an untouched flop (``u_staging.entry[410]``), and
the second routed clean (3,141, 173, 90, 2, 2, 0 markers; 27 min 7 s,
24.5 GB). The extraction read -26.9 ps: sizing had given the buffer on
``dtc_rdata_a[22]`` a new footprint, so that 240 um net was routed again and
came out at 363 ps of wire. Sign-off of that database failed slack alone
(-26.9 ps on 4 endpoints); electrical, clocks (port skew) and every other
check passed.

The second stage split ``dtc_rdata_a[22]`` (338 ps of wire on its start) and
the write data net behind it (94 ps), resized 15 cells and added one delay
cell: 10 cells and 37 nets. Its route was clean in one session (372, 22, 11,
2, 2, 0 markers; 33 min 5 s, 24.3 GB), and the extraction read setup
+4.9 ps and hold +5.1 ps.

The top's first stage ran on XTA's first views. A session in shift mode
(``fix_shift_plan.tcl``) listed seven reset pins under 8 ps of hold or
removal, ``u_ring_reset_sync.sync_stage1`` at -53.1 ps of removal at FF
among them, and the stage put eight delay cells ahead of them. The clock pin
of ``link_data[181]`` (82.1 ps of slew at SS on an upper ring tree net) moved
to the leaf beside it, and two partition outputs got a buffer beside the
pin. The scan hop into ``fill_data[18]`` (-4.3 ps) and 13 other pins under
8 ps of hold took delay cells, as did 54 ends of paths out of a partition
under 18 ps and 10 partition inputs under 14 ps, each mending round reading
the extraction again. 89 cells and 176 nets changed, the route
was clean after four iterations (125, 24, 27, 0 markers; 30 min 53 s,
13.1 GB), and the extraction read setup -5.0 ps (an input path;
sign-off read pass 10's -5.0 ps as +16.4 ps) and hold +5.1 ps. The reset
synchronizer's removal came to -4.9 ps, the HB4 and HB2 giving 48.2 of the
61.1 ps asked. The second stage added an HB2 there and four HB1 on pins
under the margin, and one delay cell on a partition input: 7 cells and
14 nets, routed clean in two iterations (6, 0 markers; 19 min, 12.9 GB). The
extraction read setup -5.0 ps and hold +6.7 ps, and the shift-mode session
after it found no reset pin under 8 ps (worst +8.6 ps at FF).

XTA's sign-offs on the second stage's database (``signoff run -j 3
signoff/xta.toml --record`` and the same for ``xta_eco``, side by side, 1 h
9 min and 1 h 10 min, 8.4 GB each) give ``SIGNOFF PASS xta`` and ``SIGNOFF
PASS xta_eco``, 28 checks passed each: setup +4.9 ps at SS
(``probe_index[5]`` into ``u_lookup.l2_port_frame[45]``), output setup
+8.4 ps (``fill_l1_index[0]``), hold +5.1 ps at FF on a shift hop, port skew
35.4 ps, clock pin slew 46.3 ps at TT, IR drop 0.556% and 41.39 mW.

The top's sign-offs ran beside each other: ``signoff run -j 6
signoff/rbp.toml --record`` and ``-j 4`` for ``rbp_eco`` (the same top
database with the revision slice's views and GDS). A first start of ``rbp``
was killed by the kernel's out-of-memory handler after 28 minutes (its
process at 11.3 GB), while both XTA runs, ``rbp_eco``, the own scripts and a
flat timing session ran at once; it was started again after XTA's runs.
``rbp`` gives ``SIGNOFF PASS rbp`` and ``rbp_eco`` gives ``SIGNOFF FAIL
rbp_eco``. In both, every check that judges the layout passes: func setup
+14.1 ps SS, hold +28.0 ps SS and +8.1 ps FF; shift-mode reset removal +7.3
ps FF, port skew 24.1 ps, clock pin slew 46.8 ps at TT, IR drop VDD 1.45%,
VSS 1.53%, DRC, LVS, routing, electrical, mutants and gatesim. ``rbp_eco``
fails only its levels check, which looks under ``build/signoff`` for the
partitions' own passing runs on the same GDS and RTL: the revision slice's
passing run (``rqs_eco``) lay in the folder of the copy that made it. With
that run copied in, ``signoff run signoff/rbp_eco.toml --only levels``
passes both items (``SIGNOFF PARTIAL``). The revision's top run must be made
again.

The own scripts on the final databases read utilization 50.37% (slice) and
54.14% (XTA) against 50% and 54% (open), SLVT 8.4%, 7.5% and 4.8%, channels
9.98 to 12.0 um and ECO room 62.7% and 61.3% (pass). Flat timing, as the
script stood at e074be7, passed func setup (+5 ps at SS) and hold (+15 ps at
SS, +5 ps at FF), every boundary path (hold +9 ps at FF) and every crossing
slew (317.3 ps), and failed one shift-mode removal at FF: ``core_rst_n`` at
``u_core_reset_sync.sync_stage2``, -6 ps, which the top's sign-off read at
+7.3 ps and the flow's shift session at +8.6 ps. The cause is traced in
"Flat timing's port reference and the gated registers" below. The scan shift simulation passes through XTA's two chains (11,749
cycles) and all 12 chains of the three final netlists. ``make handoff``
rebuilt all six folders on these databases (11 min, one session at a time)
and ``handoff-check`` passes.

Slice: own scripts, scan shift and the Global ECO
-------------------------------------------------

On the final database the own scripts read utilization 50.37% (6,694.5 um2
of cells, fails against 50%), SLVT 8.4% (3,691 of 44,167 cells) and ECO room
62.7% near the slots and 61.3% near the compare sites (passes against 70%,
slot leaf clock pin slew 27.6 ps at TT). The scan shift simulation of the
final netlist passes through both chains (7,313 shift cycles, 139 s).

The Global invalidate ECO (``make eco-pd``) on the pass 7 database added
141 instances, removed 17 (the eight consume match drivers, and seven
placement buffers and two gates left without loads), moved none and added
nine flops on existing leaves. Its patched netlist leaves nothing to patch
against the revision's synthesis. Its route was clean after 6
iterations (1,238, 72, 55, 3, 3, 0; 21 min 3 s at 18.7 GB, 47 min 51 s for
the whole target, most of it waiting for the route lock), and
its extraction reads setup -36.4 ps at SS on one path, ``u_walk.lookup``
through the shared queue read port into ``u_regs.rsp_rdata[9]``, the read
data bit that the revision's ``SLICE_CTRL[9]`` joins with three more gates.
The base revision's worst setup at sign-off is +4.8 ps. The mend's PASID
compare also loads the read port's PASID bits, which may be why this path
has less room than on pass 6; that was not measured.

The revision's sign-off (``signoff run -j 6 signoff/rqs_eco.toml``, 25 min
36 s) gives ``SIGNOFF FAIL rqs_eco``: 27 checks pass, the frozen check among
them (17 placement and 9 clock tree changes, all listed), and slack fails on
that one path at SS, -36.4 ps. The patch's three gates on it (``eco_42``,
``eco_44``, ``eco_45``) take 97 ps, most of them SLVT already, so sizing
alone is unlikely to close it. A first start of this sign-off stopped at its
design check, because ``make eco-pd`` had not written the revision's bench
copy (``build/eco/tb``); the revision's sign-off targets now make
``eco-rtl`` first.


The patch generator compares the frozen and revision netlists on random
values, and for ``u_regs.rsp_rdata[9]`` the change shows only on a control
read of ``SLICE_CTRL`` with ``global_enable`` set, which no random value hit
(0 of 6,144 lanes). With no visible change it could not judge a pin move and
copied the revision's whole cone, putting the late queue read data behind
three new gates. The generator now splits such an input at the gate that the
new flops enter in the revision's cone: the input becomes the frozen one OR
(or AND) a product term of early signals, and that term enters the frozen
gates on their earliest pins, down the single-load chain from the register.
Each step is exact on the cells' truth tables; that the revision with the new
flops off equals the frozen netlist is checked on random values only, and
sign-off's equivalence check proves the whole.

=============================== ============ ============
Global ECO on pass 7            first patch  split patch
=============================== ============ ============
patch gates, flops              111, 9       113, 9
frozen gates removed            17           15
instances changed               141          142
rsp_rdata[9] setup, routed      -36.4 ps     +18.0 ps
sign-off                        FAIL         PASS
=============================== ============ ============

The split form applies to ``rsp_rdata[9]`` alone; the other 41 changed
inputs get the same patch as before. The ECO stage, its route (clean in
about 20 minutes, 4 threads) and ``signoff run -j 4 signoff/rqs_eco.toml
--record`` ran in a copy of the repository on the same pass 7 database:
``SIGNOFF PASS rqs_eco`` with 28 checks passed, worst setup +1.0 ps at SS on
``u_consume.check_pasid_q[10]`` into ``build_status[0]`` (+2.3 ps with the
first patch, a path the split does not touch), hold +5.2 ps at FF. The
[frozen] except list no longer names ``_70434_`` and ``_70435_``, which the
patch now keeps. A first run of that sign-off failed only its record check,
since ``runs/signoff.csv`` still held the first patch's figures.

Flat timing's port reference and the gated registers
-----------------------------------------------------

A flat session with the failing path reported in full (shift mode, FF,
``report_checks -format full_clock_expanded``) and the top's sign-off report
of the same check (``timing/shift/FF/hold.rpt`` of the rbp run) list the same
cells and the same delays on the data path and on the capture clock path
(sync_stage2's clock at 408.3 ps, removal 18.6 ps, uncertainty 8 ps). They
differ only in the register that the input delay counts from. The top's SDC
takes it from ``at_mean_arrival``, the register nearest the mean clock
arrival at the registers that the session sees. Sign-off, where the
partitions are timing views, sees the top's 3,869 core registers and names
``cons_hdr_rsp_data[119]`` (368.9 ps at FF); the flat session saw all 44,411
core registers of the engine and named the slice register
``u_rqs0/u_regs.rsp_rdata[10]`` (355.9 ps). The 13 ps between them are the
whole difference: -5.8 ps flat against +7.3 ps in sign-off. The engine's
port budgets are those of the top's SDC as its sign-off reads them (the
hand-off notes give them against that register), so the flat session now
makes the same choice over the top's registers alone. On pass 10 it names
the register that sign-off's effective SDC names in each of the four
sessions (``u_header_response.return_data[23]`` and
``u_ring_egress.skid_data[13]`` at SS, ``cons_hdr_rsp_data[119]`` and
``link_data[219]`` at FF), and the removal reads +7.3 ps, as in sign-off
(sync_stage1 +16.7 ps, the ring reset synchronizer +13.8 and +17.5 ps).

The same trace showed that the flat shift sessions timed few registers.
Shift mode holds ``scan_en`` at 1, and the timer passes no rising edge
through a clock gate whose SE is held at 1, so those sessions clocked 4,321
of the 44,411 core registers, the ones behind no leaf gate, and timed no
path of the rest; sign-off's shift mode times them. The flat session now
sets each clock gate's SE to 0 once ``scan_en`` is held (the gate then
follows its ENA, a data pin), and a new item requires a clock at every
register clock pin: 45,321 of 45,321 in each session. ``make
own-flat-clocked-bad`` holds one of the top's leaf gates closed in shift
mode at FF and is rejected by that item (15 registers without a clock).

``scripts/own/flat.sh`` on pass 10 after its two fix stages, with the
script of 1380191: every item of the four sessions passes. Func setup +5 ps
at SS, hold +15 ps at SS and +5 ps at FF, boundary setup +32 ps and hold
+9 ps (FF), shift hold +5 ps at FF (inside XTA, ``u_staging.entry[767]`` to
``entry[691]``), crossing slew 317.3 ps at SS.

The Global invalidate top's sign-off in full
--------------------------------------------

``signoff run -j 8 signoff/rbp_eco.toml --record``, with the passing runs of
rqs, rqs_eco, xta and xta_eco in ``build/signoff`` and no other sign-off
running beside it: ``SIGNOFF PASS rbp_eco``, 29 checks pass (frozen,
antenna, rebuilt, faults and record not applicable), in 67 min. Its figures
equal the base top's (setup +14.1 ps at SS, worst hold +7.3 ps, the shift-mode
removal at FF, 160.6 mW with the
partitions' powers), and its levels check passes both partition items, so
the failure of the first run came from the folder's state, not from the
layout.


Area recovery on the slice and XTA
----------------------------------

The mended RTL left the slice at 50.37% utilization (limit 50%) and XTA at
54.14% (limit 54%). The routed databases hold signal buffers far larger than
their paths need. A first count on slice pass 7 found 1,653 signal cells with
80 ps or more of setup at SS whose smallest drive of the same cell would give
157 um2; a second split it by place: of the 161 um2 that cells with 60 ps
(100 ps in the cones of the ports) would give, 131 um2 lie in the ports'
cones, nearly all of it the port buses' BUFx16f and BUFx12f.

The new stage (``flow/lib/recover_area.tcl``, after the fix stages) resizes
on the final database and its extraction, largest savings first, until the
level's target (slice 120 um2, XTA 60 um2): a cell takes the smallest drive
at which every path through it keeps 60 ps of setup at SS (100 ps in the
ports' cones), its output net stays under 200 ps of slew and its input
drivers keep 10 ps of hold at FF. Only the resized cells' nets are routed
again. The trials:

=============================== ============ ========= ============ =============================================
trial                           cells, um2   util      route        outcome
=============================== ============ ========= ============ =============================================
slice, ports' cones left alone  722, 21.4    50.28%    stopped      far short of the 91 um2 that the limit asks
XTA, router during resizing     844, 52.8    53.93%    --           stage stopped: worst slack -175.4 ps where
                                                                    report_checks read +4.9 ps (not traced)
slice, cones at 100 ps          575, 120.0   49.88%    clean        10 ports ``rr_out_data`` at 193 ps of slew
                                                                    against 160 (their buffers went to BUFx2)
XTA, router after resizing      242, 60.2    53.90%    21 min 8 s   setup +4.4 ps, hold +5.1 ps, no slew miss
slice, port nets left alone     701, 120.0   49.88%    18 min 2 s   setup +10.8 ps, hold +1.5 ps, no slew miss
=============================== ============ ========= ============ =============================================

Routes at 8 threads: XTA 444 nets (2,595 markers after the first pass, none
after the fifth), 24.9 GB; slice 1,140 nets (4,538, none after the fourth),
19.4 GB. Figures are the flow's extraction. Most of the area came from
BUFx16f and BUFx12f load and wire buffers taken to BUFx2 (slice 466 cells,
103 um2; XTA 236 cells, 58.5 um2). XTA's run was made before cells on a
port's net were left alone and before the stage stopped on new slew or load
misses; none of its 242 resized cells is on a port's net.

On the recovered databases the own scripts read utilization 49.88% (slice,
6,574.4 um2 of cells) and 53.90% (XTA, 9,390.9 um2), both passing, SLVT
8.4% and 7.5% as before, ECO room 61.8% near the slots and 60.8% near the
compare sites. Sign-off (``signoff run -j 4 signoff/rqs.toml --record``,
``-j 4 signoff/xta.toml --record`` and ``-j 3 signoff/xta_eco.toml
--record``): ``SIGNOFF PASS rqs`` (setup +5.2 ps SS, hold +5.1 ps FF, port
skew 24.2 ps, clock pin slew 42.6 ps TT, IR 0.54%, 28.5 mW), ``SIGNOFF PASS
xta`` and ``SIGNOFF PASS xta_eco`` (setup +4.4 ps SS, hold +5.1 ps FF, port
skew 35.4 ps, clock pin slew 46.5 ps TT, IR 0.556%, 41.4 mW). The scan
shift simulation passes through the slice's two chains (7,313 cycles).

The Global invalidate ECO stage (``make eco-pd``) on the recovered slice
gives the same patch (113 gates, 9 flops, 15 frozen gates left without
loads; 142 instances changed). Its detailed route stopped after the second
optimization iteration at DRT-1231 on the scan input of
``rr_out_data[22]``, a net that the patch does not touch; a second session
from the database with that net's wires taken up routed clean in 17 min
14 s (1,200 markers after the first pass, none after the sixth
iteration), 20.4 GB, and the route now restarts that way by itself.
``signoff run -j 6 signoff/rqs_eco.toml --record``: ``SIGNOFF PASS
rqs_eco``, 29 checks, setup +5.6 ps at SS, hold +5.1 ps at FF, frozen check
passing.

The top's database is unchanged; its GDS was merged again on the recovered
partitions, and its sign-off read their new views. ``signoff run -j 6
signoff/rbp.toml --record`` (1 h 41 min beside the other runs):
``SIGNOFF PASS rbp``, 29 checks, with the figures of the run before the
recovery but power (160.53 against 160.56 mW): func setup +14.1 ps at SS,
hold +8.1 ps at FF, shift-mode removal +7.3 ps, core port skew 24.1 ps, IR
1.45% and 1.53%. ``signoff run -j 6 signoff/rbp_eco.toml --record`` (1 h
35 min, started once rqs_eco and xta_eco had passed): ``SIGNOFF PASS
rbp_eco``, 29 checks, the same figures, 160.56 mW; its levels check read
the rqs_eco and xta_eco runs of the recovered partitions. Flat timing of the engine on the sign-off
netlists passes every item of the four sessions (func setup +4 ps at SS,
hold +5 ps at FF, boundary hold +9 ps, crossing slew 316.6 ps). The scan
shift simulation passes through XTA's two chains (11,749 cycles) and the
top's twelve. ``make handoff`` (5 min 27 s) and ``handoff-check`` pass.
