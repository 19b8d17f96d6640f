The top in pass 9
=================

Pass 9 takes the top from its floorplan to sign-off on the same partition
databases as pass 8 (slice pass 6, XTA pass 6 after its fourth ECO round),
with partition views written by the timing model script of c9fc736 and two
routed rounds. The stages ran one session each with the flow of e9976b2, on
4 threads to global route and 8 from detailed routing on, in a clone of its
own, as ``make`` now runs them.

Causes read on pass 8
---------------------

* Flat timing read the core reset into XTA at -13 ps where the top's
  sign-off read +70 ps on the same path. The top times a partition input
  against the setup value in the partition's view, and that value was a
  scalar written at a sharp edge and without on-chip variation, since the
  model writer applies no derate and the top derates delays, not checks.
  At the pin's 172 ps transition, XTA's own path takes 50 ps more, and the
  derates on its path and clock tree 35 ps more. Each setup and hold value
  in the views is now a table over the pin's transition (0 to 320 ps),
  raised at each transition by the slack that the pin's worst path inside
  loses to the derates. With these views the top reads that check at
  327 ps against 323.5 ps in flat timing (pass 8 database).
* Flat timing read 4 crossing nets over 320 ps (worst 407.9 ps into
  ``u_rqs2``) that the top's sign-off did not list. Liberty's default slew
  limit reaches output pins only, so the top judged no slew at a
  partition's inputs: on pass 8, ``u_rqs2/fill_data[20]`` had 405 ps. Every
  input in the views now carries the kit's 320 ps less the growth of its
  slew on the net inside the partition (up to 54 ps in the slice). On the
  pass 8 database the top then reads 36 slew misses instead of 32.
* Writing the views showed two traps of the model writer: once the timer
  had run in on-chip-variation mode in the session, a model gave XTA's
  outputs 40 ps more clock to output than report_checks (394 ps against
  358 ps at ``fill_l0_valid``), and a model written at the session's end had
  every check 15 ps lower than the first. The script writes its models
  first and then measures the slacks.
* The extraction stage's report read the parasitics before the
  constraints, and the timer then kept the nets' models from before: on
  pass 8's second round it gave 316 ps at a pin with 478 ps on its
  parasitics. It now reads them after the constraints, as sign-off does.
  The SPEF written was not affected, but every earlier stage report's slews
  were low.

Second round on pass 8
----------------------

The first round of pass 8 was run again in pass 8's clone with the flow of
a3f2b8c, which also writes the routing database (the final database before
the blocks' M6 boxes go back into their masters): its DEF came out the same
as pass 8's byte for byte, in 35 min 23 s at 21.6 GB on 8 threads. The
second round then started from that routing database on the views with
check tables (3baccbb), and its global route had the whole 3.57 M M7 tracks
and no overflow, so the fix of 65278f7 works. It ran 42 min 39 s at 24.7 GB
and changed 263 cells. On its extraction, read as sign-off reads it, setup
was -39.6 ps at SS, hold +7.8 ps, and the slew misses had moved rather than
gone: 478 ps at the two loads of a partition output's pin buffer 208 um
away (56 fF routed, 37 fF on the estimate, and not among repair_design's
long wires at 150 um), and 442 ps on a spine buffer's 134 um net to
``fill_data[77]`` (49 fF). Each round routes every signal net again, and
the long nets in the spine's dense bundles take up to 2.1 times the
estimate's capacitance per um. The round now gives every load beyond
120 um of its driver a buffer half way (``split_long_wires``, bf8d6c1): 476
loads on that database. The second round's database is not of record.

Stages
------

======================= ============== ==============================================
stage                   time           notes
======================= ============== ==============================================
floorplan, grid         1 min 14 s     1.4 GB
placement               1 min 48 s     1.5 GB
trees (4_1_tree)        7 min 37 s     1.3 GB
clock tree stage        1 min 19 s
global route            10 min 19 s    2.2 GB; setup -54.7 ps, hold -9.2 ps in
                                       the stage's terms
detailed route          38 min 1 s     25.2 GB, 8 threads, no marker
extraction              1 min 18 s     setup +2.2 ps, hold +1.3 ps; 967.7 ps
                                       at ``fill_data[252]``'s register
routed ECO round        47 min 50 s    27.4 GB, 8 threads, no marker
extraction              1 min 25 s
second round            58 min 7 s     17.9 GB, not of record (below)
======================= ============== ==============================================

The pictures of this pass are ``rbp_pass9_density.png`` (placed, cell
density), ``rbp_pass9_congestion.png`` (global route usage, the partitions'
blockages counted as used) and ``rbp_pass9_clock.png`` (the trees after the
clock tree stage). Placement and trees look as in pass 7.

The routed round
----------------

The round read input offsets of 6.4 ps (hold, FF) and -3.7 ps (setup, SS)
between its port budget reference and sign-off's, mended hold with 14 delay
cells, gave 13 partition outputs their pin buffer, and repair_design cut 62
long wires. The new step then gave 548 loads beyond 120 um a buffer half
way (545 in a first pass, 3 in a second), the slow-wire step 7 more, and the
input hold mend to 46.4 ps in its own terms took 106 delay cells. It changed
780 cells and routed all 21,243 signal nets again with no marker. On its
extraction, in the round's terms at SS and FF together, setup was -44.8 ps
(TNS -458 ps; an input path from ``cons_hdr_req_qid[1]`` into
``cons_pay_req_ready`` through one of the new hold delay cells, whose
capture clock comes 110 ps before the port budget reference's), hold
-3.5 ps, and 10 pins over their slew limit, worst 448.8 ps at
``u_refill_spine.entry[84]``, driven by an input hold delay cell across the
spine.

The second round removed 20 delay cells on paths that missed setup, read
new offsets (23.7 ps and -29.5 ps: a register nearer the new mean arrival),
mended input hold to 63.7 ps with 73 delay cells and routed every net again.
It ended at setup -43.9 ps, hold +6.2 ps and the worst slew at 719.8 ps
(three registers behind one net), so ``make`` runs one round (34e5ffd) and
the first round's database is the one signed off. Each round routes every
signal net again, and the round's own mends (input hold delay cells that
drive wires across the spine) make new slew misses.

Sign-off
--------

``signoff run signoff/rbp.toml -j 6`` on the first round's database, with
its GDS merged by the flow's script (1 h 17 min 1 s, 13.4 GB, beside the
revision's run, flat timing, the scan shift run, the hand-off build and a CI
run). It was run without ``--record``, and ``runs/signoff.csv`` still holds
pass 8's figures of the top, so its record check fails on setup (-37.1 ps
against the recorded -5.5 ps):

=========================== ==========================================================
item                        result
=========================== ==========================================================
verdict                     ``SIGNOFF FAIL rbp``: 26 checks pass; record fails (above);
                            slack and electrical open on their pending rows
setup, SS                   -37.1 ps func on 14 endpoints (TNS -244 ps),
                            ``u_rqs1/cons_rsp_chan`` into the leaf clock gate
                            enables 105 to 115; shift +633.5 ps
hold                        +30.0 ps at SS; -3.5 ps at FF in both modes on 4
                            endpoints, the ring link from ``link_data[160..166]``
                            into ``u_xta/rr_in_data[0..6]``
electrical                  13 pins over their limit at SS, worst 448.8 ps at
                            ``u_refill_spine.entry[84]`` (driven by an input hold
                            delay cell of the round), none at TT;
                            ``u_rqs1/cons_rsp_data[64]`` 48.05 fF against 48 fF at FF
clocks                      passes: core port skew 42.5 ps at SS, clock pin slew
                            41.2 ps at TT, arrival spread 72.0 ps
static IR drop              passes: VDD 1.93% (13.5 mV), VSS 1.69% (11.8 mV)
other checks                DRC (0 markers), LVS, routing, macros, levels, power
                            (160.9 mW), bench, coverage, mutants, gatesim and
                            equivalence pass; cell area 3,089.4 um2
=========================== ==========================================================

The Global invalidate revision's top (the same database on the revision
slice's views and GDS, ``signoff run signoff/rbp_eco.toml -j 5``, 1 h 31 min
16 s, 13.6 GB) gives ``SIGNOFF FAIL rbp_eco`` with the same result: 26 checks
pass, slack (-37.6 ps on 14 endpoints, hold -3.5 ps at FF) and electrical
(the same 13 pins and one output) open, and record failing against pass 8's
recorded figures.

Against pass 8 (``runs/top_sixth.rst``): pass 8's -5.5 ps and 32 slew misses
were read through views whose checks had no OCV and no transition and whose
inputs had no slew limit; through the new views the pass 8 database has a
-16.5 ps reset path into XTA and 36 slew misses. The reset path passes in
pass 9.

Flat timing
-----------

``scripts/own/flat.sh`` on the sign-off netlists and parasitics of slice
pass 6, XTA pass 6 round 4 and top pass 9 (first round):

=============== =================================================================
session         result
=============== =================================================================
func, SS        setup -38 ps (12 endpoints, ``u_rqs1/cons_rsp_chan`` into the
                leaf gate enables), hold +8 ps
func, FF        setup +173 ps, hold -7 ps (14 endpoints, the ring link into
                XTA's ``ring_in_data`` registers)
shift, SS       setup +59 ps, hold +24 ps
shift, FF       setup +480 ps, hold -7 ps (12 endpoints, the same paths)
crossing slew   2 nets over 320 ps at SS, worst 363.7 ps (``fill_index[15]``
                at ``_22618_/Y``); none at FF
=============== =================================================================

Flat timing and the top's sign-off now read the same worst paths, setup
within 1 ps and hold within 4 ps; on pass 8 they differed by 83 ps on the
core reset into XTA. The core reset path passes in both.

Own scripts and scan
--------------------

On the first round's database: SLVT share 3.4% (667 of 19,877 cells),
channels 9.98 to 12.0 um (both pass), and ``scripts/scan_shift.sh rbp``
shifts all 12 chains through the final netlists of the top, the slice and
XTA (18 min 5 s beside the sign-off runs). ``make handoff`` rebuilt all six
hand-off folders on this database in 6 min 38 s (the top's views now take
five model writes each), and ``handoff-check`` passes.
