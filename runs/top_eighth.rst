The top's fix stage on pass 9
=============================

Pass 9's sign-off (``runs/top_seventh.rst``) read setup -37.1 ps, hold
-3.5 ps at FF, 13 pins over their slew limit and one partition output
0.05 fF over its budget, where the routed round had read every check met
with margin. The round repairs on the parasitics it starts from and then,
at the top, routes every signal net again, so its figures belong to wires
that the reroute replaces. The fix stage (``flow/lib/eco_fix.tcl``, 5517eef;
``make`` runs it after the top's round, with its own extraction) starts
from the round's routing database and final extraction, mends what is left
there, and routes only the nets that it touches, so that every other net
keeps the wires that the edits were judged on.

What the stage does
-------------------

* Reads the constraints again after the extraction, so that the port
  budgets count from the register that sign-off counts from (below).
* Setup: sizing, threshold and pin swaps only (no new buffer on a path),
  with scan enable low as in sign-off's functional mode, to a 10 ps margin;
  then, on a path still under the margin, a buffer driven by another buffer
  within 20 um and driving one load comes out (``thin_buffer_chains``).
* Electrical: a partition output over 90% of its capacitance budget gets a
  buffer beside its pin; a load pin over 290 ps of slew gets a buffer half
  way along its wire (``split_slow_wires``).
* Hold: delay cells in front of pins under 8 ps where their setup slack
  covers them (``mend_hold``), with scan enable free so that the shift
  paths count, then setup sizing again.
* Legalizes the new and resized cells with every other cell locked, routes
  the touched nets with the incremental global router and the detailed
  router, stops if a touched net has no wires, places fill and writes the
  final and routing databases.

Trials and what each showed
---------------------------

All trials started from the first round of pass 9 (the database signed off
in ``runs/top_seventh.rst``), with 8 threads.

1. The first trials did not finish their edits: the slew limit for the
   wire splits was set as 0.29 in a session whose time unit is the ps, so
   46,642 load pins got a buffer, and under the incremental global router
   each buffer ran the router. The stage's limits are now given in ps
   (290); with 20 splits its edits take about a minute under the router.
2. Started after the edits instead (trials 3 to 7), the router routed the
   nets that a reconnect marked for it, but not the nets that the edits
   made (item 7).
3. The flow's constraints leave scan enable free, and the setup repair
   spent its moves on a partition's scan input, timed at the core period.
   The repair now runs with scan enable low.
4. The stage read an input path at -44.8 ps where sign-off read -15.3 ps:
   the constraints, read before the extraction, had chosen the port budget
   register on the placement estimate, 30 ps later at SS than the register
   that sign-off chooses on the extraction. ``constraints/rbp.flow.sdc`` now
   keeps parasitics that a session has read (``flow_sdc_keep_parasitics``),
   and the stage reads the constraints again after the extraction. Its
   starting figures then equal sign-off's: setup -37.1 ps at
   ``leaf_gate_115/ENA``, hold -3.5 ps at ``u_xta/rr_in_data[6]``, the same
   13 slew misses.
5. The wire split put a buffer on a clock net (``clkbuf_leaf_20_core_clk``'s
   input), which moved an output's launch clock and read -48 ps of output
   hold. ``split_slow_wires`` now leaves clock nets alone.
6. The detailed router stopped twice at ``fill_data[248]``'s D pin without
   an access point (DRT-1231), in its third iteration, at the same pin with
   different edits, and no edited cell was within 2 um of it. A run of the
   router on the round's database with nothing changed read 55 spacing
   markers on M1 and M2; those read were between a cell rail and a pin via
   of one of the 17 root clock nets, which carry the tree builder's
   non-default rule;
   with that rule lifted it read none, and sign-off's DRC reads none on the
   same layout. The router had worked on those markers and taken up the
   nets around them, one of them beside ``u_rqs0``'s clock tap.
   The stage now lifts the rule of the nets it does not route for the
   router's run and puts it back afterwards.

7. With the rule lifted, the stage of 5517eef routed 93 nets with no
   marker in 17 min 54 s (15.2 GB), and read as sign-off reads it, the
   result had setup -7.1 ps on one endpoint, hold +6.5 ps at FF and 3 slew
   misses. Its sign-off (both revisions) was stopped once its routing check
   had found 39 signal nets open: every net that the edits had made (14 wire splits, 4 partition
   output buffers, 21 delay cells). The incremental global router had been
   started after the edits, and it routes only the nets that change while it
   runs; the reconnect that marked the changed nets for it did not reach the
   new ones, which got no guides, and the detailed router left them unrouted
   without a marker. The router now starts before the edits that add cells,
   the stage stops if a touched net has no wires after routing, and buffer
   removal, which stopped XTA's round at GRT-0703 under that router, runs
   before it.
8. The remaining setup miss was the scan input ``scan_in[4]`` into
   ``u_rqs2/scan_in[0]`` through seven BUFx16f, four of them within 32 um of
   the port at about 20 ps each; sizing had nothing left there. Buffers
   driven by another buffer within 20 um on such a path now come out (two
   on that path).
9. Two of the remaining slew misses were partition inputs
   (``u_rqs3/fill_index[15]`` at 368 ps behind an INVx1 66 um away, and
   ``u_rqs3/fill_data[35]`` at 318.9 ps against its 303.6 ps limit), which
   ``split_slow_wires`` skipped: it looked the pin up by its escaped name,
   which finds instance names with brackets but not a library cell's bus
   bit, in the routed rounds too. It now falls back to the plain name.

The run of record
-----------------

In a clone of 1154177, on the round's routing database and extraction of
pass 9, the stage and its extraction as ``make`` runs them (8 threads):

=================================== ===============================================
step                                result
=================================== ===============================================
starting figures (stage's terms,    setup -37.1 ps at SS (``leaf_gate_115/ENA``),
as sign-off reads them)             hold -3.5 ps at FF, 13 pins over their slew
                                    limit
setup sizing                        12 cells resized (11 threshold swaps), 4 pin
                                    swaps
buffer chains                       ``place5655`` and ``wire7645`` removed from the
                                    scan input into ``u_rqs2``
partition outputs                   4 over 90% of their budget buffered
wire splits                         20 load pins given a buffer half way
hold                                21 delay cells, none left under 8 ps
routing                             48 cells added or changed, 103 nets routed
                                    again; markers 890, 23, 14, 0 over four
                                    iterations
time and memory                     17 min 10 s, 15.4 GB; extraction 58 s, 1.9 GB
cell area                           3,093.0 um2 (19,920 cells, SLVT 3.4%)
=================================== ===============================================

Read as sign-off reads it (constraints on the extraction, scan enable low,
SS and FF in one session), the result has setup +6.9 ps at SS
(``cons_pay_req_ready``'s register from ``cons_hdr_req_qid[0]``; the scan
input into ``u_rqs2`` +21.5 ps), hold +5.3 ps and no pin over its slew or
capacitance limit.

Sign-off
--------

``signoff run signoff/rbp.toml -j 7 --record`` on the fixed database with
its GDS merged by the flow's script (a clone of f6a0200, whose pending list
no longer holds the top's slack and electrical rows: the same database's
first sign-off, stopped for the opens of trial 7's database being gone,
read nothing failing under them), 1 h 2 min 24 s at 13.0 GB, beside the
revision's run, flat timing, the scan shift run, the hand-off build and a
CI run:

=========================== ==========================================================
item                        result
=========================== ==========================================================
verdict                     ``SIGNOFF PASS rbp``: 28 checks pass; lock, frozen,
                            antenna, rebuilt, faults and record not applicable (22
                            figures written to ``runs/signoff.csv``)
setup                       +7.7 ps at SS func, +123.3 ps TT, +183.3 ps FF; shift
                            +633.4 ps at SS
hold                        +25.1 ps at SS, +19.4 ps at TT, +5.3 ps at FF, both
                            modes
electrical                  no pin over its limit; worst slew 295.3 ps at SS, at
                            ``clkbuf_leaf_17_core_clk/A``
clocks                      port skew 42.5 ps, clock pin slew 41.2 ps at TT,
                            arrival spread 71.9 ps
static IR drop              VDD 1.93% (13.5 mV), VSS 1.68% (11.8 mV)
other checks                routing (no open net, no marker), DRC (0 markers), LVS,
                            macros, levels, power (160.9 mW), bench, coverage,
                            mutants, gatesim and equivalence pass; cell area
                            3,093.0 um2 (19,920 cells)
=========================== ==========================================================

``signoff run signoff/rbp_eco.toml -j 7 --record`` on the same database
with the revision slice's views and GDS (1 h 0 min 45 s, 14.1 GB): ``SIGNOFF
PASS rbp_eco``, 28 checks, setup +7.7 ps at SS, hold +5.3 ps at FF, power
160.9 mW. With ``rqs``, ``xta``, ``rqs_eco`` and ``xta_eco`` (pass 6), every
level of both revisions now passes.

The worst slew is a clock pin: ``clkbuf_leaf_17_core_clk``'s input at
295.3 ps at SS, within the 320 ps limit but far from the register clock
pins' 41.2 ps at TT; the leaf buffers of the top's tree take their input
across long trunk wires. Not changed here.

Flat timing and own scripts
---------------------------

``scripts/own/flat.sh`` on the sign-off netlists and parasitics of slice
pass 6, XTA pass 6 round 4 and the fixed top (the top's netlist and
parasitics from its first sign-off, of the same database):

=============== =================================================================
session         result
=============== =================================================================
func, SS        setup +9 ps, hold +3 ps
func, FF        setup +173 ps, hold -4 ps on 6 endpoints (TNS -7 ps): XTA's
                ``fill_l1_data`` and ``fill_l0_data`` outputs into the top's
                ``fill_data`` registers, worst ``fill_l1_data[49]`` into
                ``fill_data[433]``
shift, SS       setup +59 ps, hold +24 ps
shift, FF       setup +480 ps, hold +1 ps
crossing slew   none over 320 ps, worst 293.4 ps at SS (``u_rqs2/wire792/A``)
=============== =================================================================

The top's sign-off, through XTA's FF view, reads no hold path under
+5.3 ps, and flat timing reads these at -4 ps: at least 9 ps apart, the one
place where the two now differ by more than a few ps. Its cause is not yet read; the ``flat_timing`` row stays
open with these figures.

On the fixed database: SLVT share 3.4% (676 of 19,920 cells), channels
9.98 to 12.0 um (both pass), and ``scripts/scan_shift.sh rbp`` shifts all
12 chains through the final netlists of the top, the slice and XTA (16 min
8 s beside the sign-off runs). ``make handoff`` rebuilt all six hand-off
folders on it in 5 min 6 s, and ``handoff-check`` passes.
