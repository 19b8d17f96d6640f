The top in passes 6 and 7
=========================

Passes 6 and 7 take the top from its floorplan to sign-off on the final
views of slice pass 6 and XTA pass 6 after its fourth ECO round, with the
top's routed ECO round run in full for the first time. Pass 6 ran the flow
of 3fa9b82 with the ECO round of 63bb963; pass 7 ran the flow of cad0423 on
the slice abstract of 0658449. Stages ran one session each with the flow's
scripts, on 4 threads to global route and 8 from detailed routing on, each
pass in a clone of its own.

Causes read on pass 5
---------------------

Each change below answers a pass 5 sign-off miss (``runs/top_fourth.rst``)
whose cause was read in its reports.

* VSS IR drop of 8.13% at the north edge: the outermost core rails lay under
  the port pins, where the grid dropped the stacked vias to the M7 straps
  (1 of 26 left on the north rail, 21 of 26 on the south one), so the north
  rail was fed from its west end only. The rows now stop two rows short of
  the north and south edges, and both rails keep 26 via stacks. The feed
  points also assumed the 268 x 495 um die of an earlier floorplan, which
  left the north strip 58 um from a VSS bump; ``scripts/bump_sources.py``
  now reads the die from the top's DEF (seen to stop on a DEF without an
  origin die area).
* 49 pins over the 320 ps slew limit: a north slice's response bit ran
  204 um to the south strip with no repeater (451 ps), because the resizer
  leaves alone a net that a partition drives. Each partition output whose
  net takes 60% of its capacitance limit on the placement estimate now gets
  a BUFx6f beside its pin (200 outputs), and the routed round gives one to
  any output near its limit.
* Core port skew of 100.5 ps and hold -16.4 ps at FF in the header response
  store: the leaves were balanced to the latest tenth, and the store's
  leaves at the south edge stayed 60 ps late. Leaves are now balanced to
  the latest one (leaf inputs 412 to 443 ps at the tree stage, against 416
  to 491 ps).
* Ring reset removal -17.3 ps at FF in shift mode: the ring synchronizer's
  delay cell is an HB4xp67 in place of an HB2xp67.
* The routed ECO round's route stopped at a pin without access (DRT-1231)
  after three minutes with 1,028 markers made, and each later attempt
  started from those. The top's round now runs its edits without the
  incremental global router (whose callback stopped the round at GRT-0703
  when a delay cell came out), routes globally in full and routes every
  signal net again.

Stages
------

======================= ============ ============ ================================
stage                   pass 6       pass 7       notes
======================= ============ ============ ================================
floorplan, grid         1 min 8 s    1 min 47 s
placement               1 min 49 s   2 min 14 s   200 partition outputs buffered
trees (4_1_tree)        8 min 10 s   9 min 10 s   1.3 GB
clock tree stage        1 min 21 s   1 min 39 s
global route            7 min 16 s   8 min 14 s   2.2 GB; overflow 0 and 7
detailed route          36 min 53 s  37 min 4 s   23.5 and 20.9 GB, 8 threads
routed ECO round        48 min 40 s  51 min 28 s  25.3 and 21.8 GB, 8 threads
extraction, each        1 min 20 s   1 min 20 s   1.7 GB
======================= ============ ============ ================================

At global route, pass 6 read setup -14.4 ps and hold -4.6 ps (SS and FF),
pass 7 setup -56.4 ps and hold -30.1 ps, in both on the consume request
inputs into ``cons_hdr_req_ready`` and ``cons_pay_req_ready``: their capture
leaves come about 90 ps before the port budgets' reference register under
the early derate. Pass 6's route ended with no marker after 11 iterations,
pass 7's after 24.

The ECO rounds routed every signal net again (21,181 and 21,246 nets) from
a fresh global route, and ended with no marker after 19 and 16 iterations.
Pass 6's round added or changed 96 cells; pass 7's 323, among them 27 delay
cells on the top's input paths and 68 wire splits.

Pass 6 sign-off
---------------

``SIGNOFF FAIL rbp``: 23 checks pass, among them DRC (308 windows), LVS,
routing, macros, clocks and levels, whose pending rows no longer apply.

============================ ==================== ==========================================
item                         pass 5               pass 6
============================ ==================== ==========================================
setup, SS                    -11.8 ps             -5.5 ps (1 endpoint, ``cons_hdr_req_ready``)
hold, FF                     -16.4 ps, 76 ends    -12.1 ps, 92 ends (host inputs into XTA)
shift removal, FF            -17.3 ps             passes
core port skew, SS           100.5 ps             38.4 ps
clock pin slew, TT           29.9 ps              38.5 ps
pins over 320 ps, SS         49, worst 450.8 ps   54, worst 598.7 ps (spine register inputs)
capacitance                  1 pin over           passes
IR drop VDD / VSS            1.68% / 8.13%        4.18% / 4.39%
levels                       no runs of its own   passes
power                        4.7 mW               160.7 mW
============================ ==================== ==========================================

The IR drop and power of pass 6 count the partitions' own powers (28.6 mW
a slice, 41.4 mW XTA), which the level check's runs now give; pass 5 had
none. Read again with each bump as a 16 um pad (eleven feed points along
its strap, d1ed51b), pass 6's database drops 2.15% on VDD (at the slice
clock tap in the spine) and 2.26% on VSS (at XTA), against the top's 2%
share.

The slew misses were spine register inputs at the end of long wires that
the round's wire splitting had skipped: the timer's report prints bus bits
with bare brackets, and looked up by those names every such pin was passed
over. The hold misses at FF are host inputs into XTA that the round read at
+12.6 ps. Sign-off takes each corner's own mean clock arrival for the port
budgets' reference; the flow's session, with SS and FF loaded, takes the
register nearest the mean at both, and at FF the two references lie 25 ps
apart. Both are fixed in cad0423 and ran in pass 7.

The extraction sessions of the flow (``eco_extract.tcl``) reported the
routed slews of pass 6 as the placement estimate gives them (340 ps where
the extracted parasitics, read in a session of their own, give 666 ps), so
their reports are not used for slew. The ECO round reads the extraction in
its own session, and its figures agreed with sign-off in pass 5.

Pass 7
------

Pass 7 is pass 6's flow with the round's two fixes (cad0423) on the slice
abstract that reserves each M6 pin's row (0658449, ``runs/eco_global.rst``).
Its routed ECO round mended 27 input-path endpoints to 40 ps of hold and
split 68 slow wires, among them the spine register inputs that pass 6 had
skipped.

``SIGNOFF FAIL rbp``: 23 checks pass; clocks and the level check fail
only on their pending rows, which pass 6 already showed closed and which
go, so that the run stands open on slack, electrical and IR drop. It took
74 min 31 s with 6 cores beside the revision's run, at 13.4 GB.

============================ ==========================================
item                         pass 7
============================ ==========================================
setup, SS                    -6.3 ps (1 endpoint, ``cons_hdr_req_ready``)
hold, FF, both modes         -11.8 ps, 18 endpoints (doorbell inputs)
shift removal, FF            passes
core port skew, SS           40.4 ps (``slice_db_qid[2]``)
clock pin slew, TT           40.3 ps
pins over 320 ps, SS         37, worst 546.3 ps (``_15522_/B2``)
capacitance                  ``u_rqs1/cons_rsp_data[20]`` 48.07 fF of 48
IR drop VDD / VSS            2.20% / 2.26% (pads)
DRC, LVS, routing, macros    pass (DRC on 308 windows)
power, cell area             160.7 mW, 3,020.1 um2
============================ ==========================================

The slew misses are north slice response nets, which the round's own
global route sent on longer paths than the extraction it had split them on;
a second round on the rerouted parasitics is the next step (XTA closed its
last misses that way). The hold misses at FF are doorbell inputs into
``slice_db_tail``, whose leaf comes 90 ps after the port budgets'
reference register at FF. The round mended 27 input-path endpoints under
its 40 ps margin and left these; whether it read them above the margin or
found too little setup slack for a delay cell was not read. The top's IR drop from the bumps to the partitions' pins is 15.4 mV on
VDD at the slice clock tap in the spine and 15.8 mV on VSS at XTA, against
the 14 mV share; the M8 and M9 straps are 1.6 um wide at a 21.6 um pitch,
and the deck's 2 um width limit leaves the pitch to halve.

Own scripts on pass 7
---------------------

Flat timing (``scripts/own/flat.sh`` on sign-off's netlists and
parasitics): func setup -12 ps at SS (1 endpoint), hold +15 ps at SS and
-3 ps at FF (16 endpoints, XTA fill data into the top's ``fill_data``
registers), shift setup passes, shift hold -2 ps at FF (4 endpoints, ring
links into XTA), and 5 crossing nets over 320 ps at SS, worst 379.2 ps on
``net4309`` into ``u_rqs2`` (pass 5: setup -17 ps, hold -28 ps, 27 nets,
worst 538.5 ps). SLVT share 3.5% (678 of 19,425 cells). Channel widths 9.98
to 12.0 um on 6 channels, against 12 um. The scan shift simulation of the
top's final netlist in Icarus had not finished after 30 min and was
stopped, so the top's chains are not shown shifting on the final netlist.
