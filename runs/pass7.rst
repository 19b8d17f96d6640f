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
XTA's pass 7 ends at its routed database.

The pictures of pass 7 are ``rqs_pass7_density.png``,
``rqs_pass7_congestion.png`` and ``rqs_pass7_clock.png`` for the slice, and
the same three with ``xta_`` for XTA (``make pictures-rqs``, ``-xta``).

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

