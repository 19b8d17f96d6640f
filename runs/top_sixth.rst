The top in pass 8
=================

Pass 8 takes the top from its floorplan to sign-off on the same partition
views as pass 7 (slice pass 6, XTA pass 6 after its fourth ECO round), with
a finer power grid and a routed ECO round that reads its port paths in
sign-off's terms. The stages ran one session each with the flow of def07f8,
on 4 threads to global route and 8 from detailed routing on, in a clone of
its own. The first routed round ran before the extraction re-read of a3f2b8c
was added, which applies to later rounds only. A second routed round was
run and is not the database of record (see below).

Causes read on pass 7
---------------------

* Static IR drop 2.20% (VDD) and 2.26% (VSS) against the top's 2%. The M8
  and M9 straps now repeat every 10.8 um instead of 21.6 um, at the same
  1.6 um width, so every assumed bump still lands on a strap of its net. The
  placed cells of pass 7 with the sign-off's instance powers of pass 7 read
  1.97% and 2.26% on the old grid and 1.40% and 1.50% on the new one (the
  sign-off's IR scripts run by hand on both placed databases; the placement
  of pass 8 is the same as pass 7's, cell for cell).
* Hold -11.8 ps at FF on 18 doorbell inputs and setup -6.3 ps at SS on a
  consume request input, where the routed round had read +6.3 ps and
  -29.0 ps on the same paths. Sign-off times each corner in a session of its
  own and counts the port budgets from the register nearest that corner's
  mean clock arrival, while the round holds both corners and counts them from
  one register for both. On pass 7's final database the round's reference
  came 18.0 ps later than sign-off's at FF and 22.7 ps later at SS, which
  accounts for both differences to 0.1 ps. The round now measures both
  offsets, mends input hold to 40 ps in sign-off's terms, and delays an input
  capture register's clock by one buffer where an input path stays under
  10 ps of setup in those terms (when its own paths, its hold and its clock
  allow it).
* 37 pins over 320 ps and one slice output 0.07 fF over its 48 fF budget,
  all on nets that the round's full reroute had lengthened after its repair
  (a north slice's response bit: 216 um from its pin buffer to its loads,
  within the limit on the estimate, 546 ps routed). Outputs over 80% of their
  limit now get the pin buffer (95% before), repair_design cuts wires at
  150 um, and a second round repairs on the rerouted parasitics.

Stages
------

======================= ============== ==============================================
stage                   time           notes
======================= ============== ==============================================
floorplan, grid         1 min 13 s     1.4 GB
placement               1 min 34 s     identical to pass 7's
trees (4_1_tree)        7 min 50 s     1.3 GB
clock tree stage        1 min 20 s
global route            6 min 56 s     2.2 GB; setup -56 ps, as pass 7
detailed route          36 min 51 s    21.2 GB, 8 threads, no marker
extraction              1 min 14 s     1.7 GB
routed ECO round        39 min 41 s    21.6 GB, 8 threads, no marker
extraction              1 min 15 s     1.8 GB
second round, 3 tries   1 h 49 min     stopped twice at RSZ-0074 (1 min 56 s each),
                                       then 1 h 44 min 52 s, 36 min of it global route
======================= ============== ==============================================

The first routed round read input hold offsets of 37.5 ps at FF and -43.3 ps
of setup at SS on the routed database, took out 19 delay cells that missed
setup, mended hold with 100 delay cells and 61 buffers, buffered 14 partition
outputs, cut 82 long wires with 95 buffers, and mended 130 input paths to
77.5 ps of hold slack in its own terms. No input path was under 10 ps of setup
in sign-off's terms, so no clock was delayed. It changed 493 cells and routed
all 21,246 signal nets again with no marker.

Second round
------------

The second round started from the first round's final database. Its
repair_design stopped twice at RSZ-0074: a buffer tree built on a global
route that no longer reached all the pins of a net changed earlier in the
round. Clearing the saved guides did not help. With the estimate and the
extraction read again before repair_design it ran through, repaired 12 slew
misses with 11 buffers and changed 110 cells. Its full global route then had
1.47 M M7 tracks against the first round's 3.57 M, took 36 min and left
54,592 overflows, and its detailed route took the core clock trunk net from
205 um to 638 um. The router ended with no marker, but 64 pins were over
320 ps at SS (worst 885.9 ps at ``clock_tap_u_rqs1/A``), against 32 after the
first round. The cause is the database it started from: the final database
holds the blocks' M6 boxes in their masters (the hand-off form), where every
routed stage before it had them as routing blockages, and the global router
also takes M7 away over such a master. The first round's database is the
database of record. A later round now starts from a copy of the final
database written before the boxes go back (65278f7), which has not run yet,
and ``make`` runs no second round for the top until it has.

Sign-off
--------

``signoff run signoff/rbp.toml -j 6`` on the first round's database, with
pending rows for slack and electrical (1 h 4 min 37 s, 13.6 GB, beside the
revision's run on 5 threads):

=========================== ==========================================================
item                        result
=========================== ==========================================================
verdict                     ``SIGNOFF OPEN rbp``: 26 checks pass, slack and
                            electrical open on their pending rows
setup, SS                   -5.5 ps on 1 endpoint, ``u_xta/fill_l0_valid`` into
                            ``fill_data[58]`` (pass 7: -6.3 ps)
hold, SS and FF             +27.7 ps at SS, +11.2 ps (func) and +9.5 ps (shift)
                            at FF (pass 7: -11.8 ps at FF)
electrical                  32 pins over 320 ps at SS, worst 402.9 ps at
                            ``_15522_/B2``; 16 at TT, 14 at FF;
                            ``u_rqs0/cons_rsp_data[44]`` 48.4 fF against 48 fF
                            (pass 7: 37 pins, worst 546.3 ps)
clocks                      passes: core port skew 33.4 ps at SS, clock pin
                            slew 39.2 ps at TT, arrival spread 61.5 ps
                            (pass 7: 40.4, 40.3 and 76.0 ps)
static IR drop              passes: VDD 1.95% (13.6 mV, in the spine at
                            x = 137 um, y = 230 um), VSS 1.59% (11.1 mV), against 2%
                            (pass 7: 2.20% and 2.26%)
other checks                DRC (0 markers), LVS, routing, macros,
                            levels, power (160.7 mW), bench, coverage, mutants,
                            gatesim and equivalence pass; cell area 3,040.0 um2
=========================== ==========================================================

The Global invalidate revision's top (the same database on the revision
slice's views and GDS) gives ``SIGNOFF OPEN rbp_eco`` with the same figures:
26 checks pass, slack and electrical open (1 h 14 min 32 s, 12.8 GB).

The slew misses are the same north slice response nets as in pass 7, now
shorter, and the load miss is a slice output whose net the reroute took
140 um along M7 to its buffer in the spine. Both come from the full reroute
after the round's repair, which a second round from the routing database is
meant to take up.

Flat timing
-----------

``scripts/own/flat.sh`` on the sign-off netlists and parasitics of slice
pass 6, XTA pass 6 round 4 and top pass 8:

=============== =================================================================
session         result
=============== =================================================================
func, SS        setup -13 ps (12 endpoints: the core reset synchronizer into
                11 of XTA's registers, and ``u_xta/fill_l0_valid`` into
                ``fill_data[58]``), hold +20 ps
func, FF        setup +151 ps, hold +4 ps
shift, SS       setup +59 ps, hold +24 ps
shift, FF       setup +480 ps, hold +4 ps
crossing slew   4 nets over 320 ps at SS, worst 407.9 ps (net4325 into
                ``u_rqs2``), 2 at FF
=============== =================================================================

Pass 7 read setup -12 ps, hold -3 ps at FF in func and -2 ps in shift, and 5
crossing nets over 320 ps (worst 379.2 ps).
