Clock structure at each level
=============================

The leaf clock gates put every register behind one leaf: a copy of its clock
gate, or a first-stage buffer where the register is ungated, driving a leaf
buffer, with the tree builder's tree above the gate copies only. They came to
the slice in pass 5, to the top in pass 4 and to XTA in pass 6. This record
sets the clock figures of each level's final database of record against those
of the last committed run that had the old tree.

Measurement
-----------

The figures after the change come from the final databases of record (slice
pass 6 after its routed ECO round, XTA pass 6 after its fourth routed ECO
round, top pass 7 on the partitions' final views) and from their sign-off
runs. Each database was read at SS in one OpenROAD session on 2 threads, set
up as the finish stage sets up a routed database, with the flow's functional
constraints, propagated clocks and the final extraction. Register arrivals are
taken as the sign-off tool's arrival helper takes them, midway between the
early and the late latency of each register clock pin, with clock gates and
macros left out. The session's mean core arrival agrees with each sign-off's
to 0.1 ps, and its spread from the earliest to the latest register equals
sign-off's clock skew figure (71.7, 53.4 and 76.0 ps). The same session walked
each clock from its port through buffers, inverters, delay cells and clock
gates and counted the cells by kind. The session's scripts were kept outside
the repository.

Port register skew and clock pin slew are the sign-off items
``port_skew/func/SS/core_clk``, ``port_skew/func/SS/ring_clk`` and
``slew/func/TT``. Utilization is that of the project's own utilization script
for the partitions, which agrees with sign-off's figure, and sign-off's figure
for the top, which counts the partitions as macros. HB delay cells count every
HB cell in the netlist, and the named hold buffers are the cells whose names
begin with ``hold``, ``mend_hold`` or ``mend_port_hold`` but whose master is a
plain buffer. Clock buffers are the buffers and inverters on the clock nets
without the tree builder's dummy loads. Counted so, the parts listed in
*Slice clock structure with leaf clock gates* add up to its clock buffer
figures.

In the tables, "database" marks a figure read on the level's final database
in the session above, and "sign-off" one taken from that database's sign-off
run. The figures before the change come from the committed records. For the
slice they are pass 4's sign-off, in *Slice clock and port edits at global
route*, and pass 4's tree stage and global route (the flow of a294e80), in
*Slice clock structure with leaf clock gates*. For XTA they are pass 4's
sign-off, in *XTA in pass 4: edge pins on M5 and edits at global route*, and
the global route of b194064, XTA's flow without the leaves, on pass 6's
placement, in the section Translation partition of *Slice clock structure
with leaf clock gates*. For the top they are pass 3's sign-off, in *The top in
pass 3*. Those records read their arrivals at the tree stage or on a fresh
global route, not on routed parasitics, so the arrival rows do not compare
like with like. XTA's pass 4 also ran an earlier netlist, before the RTL
change of pass 5.

Slice
-----

======================================== ============================ =============================
figure                                   before                       after (slice pass 6)
======================================== ============================ =============================
core_clk arrival, SS, min / median / max 311.6 / 382.9 / 468.3 ps     252.4 / 282.7 / 324.1 ps
                                         (pass 4 global route)        (database)
core_clk mean arrival, SS                365.9 ps (pass 4 tree stage) 284.8 ps (database, sign-off)
ring_clk arrival, SS, min / median / max not recorded                 81.0 / 84.0 / 86.2 ps
                                                                      (database)
port register skew, SS, core_clk         37.9 ps (pass 4 sign-off)    18.1 ps, slot_page[227]
                                                                      (sign-off)
port register skew, SS, ring_clk         not recorded                 2.6 ps (sign-off)
clock pin slew, TT                       85.6 ps, 11 pins over        38.8 ps, none over
                                         60 ps (pass 4 sign-off)      (sign-off)
HB delay cells                           2,229 (pass 4 global route)  1,704 (database)
HB cells and named hold buffers          not recorded                 1,738 (database)
delay cells on clock nets                not recorded                 none (database)
utilization                              49.4% (pass 4 sign-off)      49.66% (own script,
                                                                      sign-off)
clock gates in the tree                  217 gates (pass 4 global     716 gate copies (database)
                                         route)
first stages                             none                         33 (database)
leaves, core / ring                      not recorded                 758 / 16 (database)
tree builder buffers, core / ring        not recorded                 171 / 17 (database)
clock buffers in all                     1,346 (pass 4 global route)  987 (database)
======================================== ============================ =============================

Translation partition
---------------------

======================================== ============================ =============================
figure                                   before                       after (XTA pass 6, round 4)
======================================== ============================ =============================
core_clk arrival, SS, min / median / max 292.4 / 354.4 / 515.2 ps     246.2 / 265.6 / 299.6 ps
                                         (b194064 global route)       (database)
core_clk mean arrival, SS                374.5 ps (pass 4 sign-off)   267.7 ps (database, sign-off)
ring_clk arrival, SS, min / median / max not recorded                 92.3 / 95.2 / 125.9 ps
                                                                      (database)
port register skew, SS, core_clk         68.5 ps, translation_enable  30.5 ps, tr_req_valid
                                         (pass 4 sign-off)            (sign-off)
port register skew, SS, ring_clk         not recorded                 27.1 ps (sign-off)
clock pin slew, TT                       46.9 ps, none over           47.9 ps, none over
                                         (pass 4 sign-off)            (sign-off)
HB delay cells                           3,018 (b194064 global route) 956 (database)
HB cells and named hold buffers          not recorded                 1,077 (database)
delay cells on clock nets                32 at the root and 6 on      none (database)
                                         branches (b194064)
utilization                              52.7% (pass 4 sign-off),     54.25% (own script,
                                         54.98% (b194064 global       sign-off)
                                         route)
clock gates in the tree                  133 gates (b194064 global    618 gate copies (database)
                                         route)
first stages                             none                         118 (database)
leaves, core / ring                      not recorded                 736 / 17 (database)
tree builder buffers, core / ring        not recorded                 148 / 21 (database)
clock buffers in all                     1,439 (b194064 global        1,038 (database)
                                         route)
======================================== ============================ =============================

Top
---

======================================== ========================== =============================
figure                                   before                     after (top pass 7)
======================================== ========================== =============================
core_clk arrival, SS, min / median / max not recorded               572.1 / 590.4 / 648.1 ps
                                                                    (database)
core_clk mean arrival, SS                663.7 ps (pass 3 sign-off) 595.2 ps (database, sign-off)
ring_clk arrival, SS, min / median / max not recorded               280.8 / 316.0 / 342.4 ps
                                                                    (database)
port register skew, SS, core_clk         79.7 ps, a refill spine    40.4 ps, slice_db_qid[2]
                                         entry (pass 3 sign-off)    (sign-off)
port register skew, SS, ring_clk         not recorded               29.6 ps (sign-off)
clock pin slew, TT                       126.7 ps, 39 pins over     40.3 ps, none over
                                         (pass 3 sign-off)          (sign-off)
HB delay cells                           not recorded               948 (database)
HB cells and named hold buffers          not recorded               982 (database)
delay cells on clock nets                5 at the root, chain pads  250 core, 20 ring
                                         not counted (pass 3)       (database)
utilization                              not recorded               87.03% (sign-off)
clock gates in the tree                  not recorded               215 gate copies (database)
first stages                             none                       33 (database)
leaves, core / ring                      not recorded               248 / 55 (database)
tree builder buffers, core / ring        not recorded               50 / 60 (database)
clock buffers in all                     not recorded               689 (database)
======================================== ========================== =============================

The top's clock delay cells are BUFx4 pads. The core clock has 242 on its
leaves, five at the root of its tree and three at partition taps, and the ring
clock has 20, 17 of them at partition taps.

What the figures show
---------------------

On both partitions the leaves narrowed the core arrivals and brought them
earlier. The slice's registers now arrive within 71.7 ps of each other on the
routed parasitics, where pass 4's global route gave 156.7 ps, and XTA's within
53.4 ps against 222.8 ps on the old tree's global route. Port register skew
halved on both, to 18.1 ps on the slice and 30.5 ps on XTA, so that the
late ungated port leaves that failed XTA's pass 4 sign-off are gone. No
delay cell sits on either partition's clock nets. The HB cells fell from 2,229
to 1,704 on the slice and from 3,018 to 956 on XTA. On XTA the leaves alone
took them to 1,882 at the leaf trial's global route, and the scan chains
along the tree (*XTA pass 6: chains along the clock tree*) took most of the
rest. The slice's clock pin slew went from 85.6 ps to 38.8 ps at TT, and
XTA's, within its limit before, stays so at 47.9 ps.
Utilization did not follow. The slice stays within its 50% at 49.66%, while
XTA reads 54.25% against 54% on a larger netlist than pass 4's.

The top halved its port register skew and took its clock pin slew from
126.7 ps to 40.3 ps, but its leaves are balanced with delay cells. The core
clock carries 250 of them, and its registers spread over 76.0 ps, wider than
either partition's. Its first signed-off leaf build gave 100.5 ps of
port skew (*The top in pass 5*), until the leaves were balanced to the latest
one (*The top in passes 6 and 7*). The ring clocks keep a tree from the tree
builder at every level and stay well inside sign-off's 200 ps port skew
limit. The slice's ring registers lie within 5.2 ps of each other, XTA's
within 33.6 ps, and the top's within 61.6 ps.
