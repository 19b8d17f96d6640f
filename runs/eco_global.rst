Global invalidate ECO: first patch stage
========================================

The revision's RTL and testbench are patches in ``eco/`` (``make eco-rtl``),
and ``make synth-rqs-eco`` synthesizes the patched slice (7,154 flops, nine
more than the base). This run wrote the physical stage and ran it on the
slice's pass 4 final database up to the incremental global route. Detailed
routing, fill, the views and the revision's full sign-off were not run.

Method
------

No tool computes the functional patch. ``flow/lib/eco_patch.py`` simulates
the frozen netlist (``6_final.v``) and the revision's netlist on the same
random values at every register, macro output and input port, pairs the
registers by name (two that synthesis renamed by the signature of their
input), and marks a register input as changed when its signature differs or
a new register lies in its fan-in. Signatures alone had missed the register
read path (``rsp_rdata[9]``) and two ``build_status`` registers, because
random values never reach the register address decode. Each of the 44
changed inputs takes the revision's cone, copied back to the first frozen net
with the same signature (or its complement and an inverter).
``flow/rqs/eco_global.tcl`` applies the patch with odb: the nine flops as scan
flops on the leaf of a neighbour (each slot's flop beside a ``slot_mask``
flop of its slot, the enable beside ``threshold[1]``), each stitched into the
chain after a flop of its own leaf, the gates placed with every other cell
locked, dead gates swept and the touched wires destroyed before the
incremental global route. ``flow/rqs/eco_global_route.tcl`` holds the
detailed route with the DRT-1231 retry, fill and the final database.

Results
-------

================================== ===================== ==================
item                               patched (6_0_eco)     limit or frozen
================================== ===================== ==================
instances added / removed / moved  1,503 / 1,249 / 0     300 added or moved
flops                              +9                    about 9
clock buffers                      1,168                 1,168 (frozen)
core chain                         7,033 flops           7,024 (+9)
equivalence to the revision        pass (6 of 6)         ``--only equiv``
scan shift simulation              pass, both chains     ``scan_shift.sh``
setup / hold, mixed parasitics     -51.4 / -69.6 ps      -12.3 / -36.6 ps
================================== ===================== ==================

Equivalence was run with a copy of ``signoff/rqs_eco.toml`` outside the
repository whose database was ``6_0_eco.odb``; its frozen check failed on
placement (1,249 removed cells) and passed the clock tree.

The patch misses the instance budget five times over. The frozen synthesis
merged each compare site's PASID compare into its page compare tree, so the
frozen netlist has no net for the PASID hit alone, and each of the 40 compare
sites gets its page compare copied (the walkers take 971 gates, the consume
status 356, the register read 161). Two searches that rewrite the frozen
logic in place were tried and were no better. The next attempt copies the
frozen compare tree with the PASID pieces held at 1 and ORs it in under the
Global condition, which we estimate at about 6 cells a site. Alternatively
the base synthesis could keep the PASID hit as a net of its own, which would
mean a new base netlist.

Second patch stage: kept compare nets
-------------------------------------

The slice's synthesis now keeps each compare site's PASID hit, page hit and
match as nets (DR27), in the base and the revision alike, and
``eco_patch.py`` takes the kept nets that both netlists hold under one name
as cut points. Each gets the same random values in both netlists, and its
own cone is compared on its own, so logic behind an unchanged kept net is not
copied. Of the 96 kept nets, the 40 ``match`` nets change. A changed kept net
that drives loads is driven from the revision's cone (a ``drive`` line in the
patch), and its old driver is swept. The base synthesis had duplicated the
AND behind the 32 walker ``match`` nets, which drive nothing, so each walker
register input takes the cheaper of a copy of the revision's cone and a move
of one input pin of its frozen cone onto a copy of a revision net. A move
must agree on two random stimuli and show on at least 64 patterns, or the
input falls back to a copy. Nets that are rarely active (fewer than 64 ones
or zeros in the signature, such as the register address decode) are never
matched to a frozen net; without that rule sign-off's equivalence failed on
``global_enable`` and ``rsp_rdata[9]``. The revision's clock gates map to the
frozen leaf gate copies of the registers that they clock. After the patch,
``eco_patch.py --verify`` runs on the patched netlist and must find nothing
left to patch, and the stage fails otherwise.

The stage ran on a stand-in: the global route database of slice pass 6 (the
new base netlist, not yet routed), with parasitics estimated from its global
routes in place of a routed SPEF. Sign-off ran only its equivalence and
frozen items on a copy of the revision's configuration that named the
patched database.

================================== ===================== ==================
item                               patched (6_0_eco)     limit or frozen
================================== ===================== ==================
instances added / removed / moved  116 / 12 / 0          300 added or moved
patch                              9 registers, 107      --
                                   gates, 8 kept nets
                                   driven, 42 pins
                                   reconnected
flops                              7,154                 7,145 + 9
clock buffers                      181                   181 (frozen)
core chain / ring chain            7,033 / 121           7,024 + 9 / 121
equivalence to the revision        pass (6 of 6)         ``--only equiv``
frozen clock tree                  pass                  ``--only frozen``
frozen placement                   fail: 12 removed      needs ``except``
setup / hold, estimated parasitics -5.1 / -26.5 ps       --
================================== ===================== ==================

The 12 removed cells are the eight consume ``match`` drivers and four cells
of the ``rsp_rdata[9]`` read-back path. Their names depend on the base
netlist, so the revision's ``[frozen] except`` list is written once the base
of record is routed. The hold miss is on the new ``global_q`` flops behind the
``fill_inv_global`` port (an AND2 and a short wire), and the route stage has
no hold repair yet. Left as they are: the 32 walker ``match`` nets keep their
frozen driver and function, because nothing reads them; driving them as well
gave 116 added and 52 removed. Not run: detailed route, fill, GDS, scan shift
and the revision's sign-off on a routed base.

Third run: the pass 6 base, routed
----------------------------------

The stage ran on slice pass 6's final database (``runs/pass6_rqs.rst``,
``SIGNOFF PASS rqs``), flow of 7d2bc10 and after, 4 threads for the patch
and 12 for the route. ``make eco-grt`` added 116 instances and removed 14,
moved none, added the nine flops on existing leaves (clock buffers 188, as
frozen) and left nothing to patch (``--verify``). No new flop was under
10 ps of hold on the global routes' parasitics, so no delay cell was added.
``make eco-pd`` then routed the patched database in 14 min 44 s at 21.4 GB
(markers 1,377, 151, 129, 10, 0) and wrote its fill, GDS and extraction.

==================================== =================== ==================
item                                 ECO revision, final base (pass 6)
==================================== =================== ==================
instances added / removed / moved    116 / 14 / 0        --
setup / hold (flow's extraction)     +1.9 ps / +4.9 ps   +9.8 / +5.3 ps
utilization                          49.70%              49.66%
scan shift, final netlist            pass, 7,033 and     pass, 7,024 and
                                     121 flops           121 flops
==================================== =================== ==================

The 14 removed cells are listed by name under the revision's ``[frozen]
except`` with the new flops.

Fourth run: port buffer and split frozen nets
---------------------------------------------

The third run's sign-off failed on electrical alone, with seven pins over
320 ps at SS (worst 329 ps on ``place4654/A`` and the patch's ``eco_82/A``)
and no port buffer on ``fill_inv_global``, an input that the base revision
leaves unread. The patch stage now mends both before its last global route,
and this run repeated ``make eco-grt``, ``make eco-pd`` and the revision's
sign-off on slice pass 6's final database.

An input that only the patch reads gets a ``BUFx2_ASAP7_75t_L`` beside its
pin, the master that ``buffer_ports`` gave 114 of the base's inputs. A frozen
net is split when the patch's loads take its slew over 200 ps on the
placement estimate and those loads keep at least 30 ps of setup slack. A new
``BUFx2_ASAP7_75t_L`` beside the frozen driver then drives the patch's loads,
so the frozen net keeps its frozen loads and gains one pin 0.3 um away. The
patch's loads lie 24 to 55 um from the buffer on the consume nets and 71 to
105 um on the walker nets. A buffer beside the loads would have left that
wire on the frozen NAND2x1 and AND4x1 drivers, which is what raised their
slew, so the buffer sits at the driver. No frozen cell is resized or moved.
``repair_design`` then ran with every frozen cell and net held, and added
nothing, and no new flop needed a delay cell.

================================= ======================= ============
item                              this run                third run
================================= ======================= ============
instances added / removed / moved 130 / 14 / 0            116 / 14 / 0
port buffers                      1 (``fill_inv_global``) 0
frozen nets split                 13                      0
flops added                       9                       9
nets rerouted (sign-off, frozen)  371                     349
================================= ======================= ============

The 13 split nets are the consume slot hit nets ``_17951_``, ``_18035_``,
``_18119_``, ``_18203_`` and ``_18287_`` (214 to 326 ps before the split)
and the walker's ``u_walk.u_pasid_match.hit[0]`` to ``hit[7]`` (223 to
268 ps). Three more slot hit nets (``_17783_``, ``_17867_``, ``_18371_``)
read 191 to 196 ps on the placement estimate and keep their patch loads. The stage's own check reads
194.1 ps on ``eco_74/A`` as the worst touched pin on the global routes'
parasitics. A separate session that estimated every net from the stored
global routes found no pin of the patch's cells or of the split nets among
its 30 worst, which run from 239.5 ps (the frozen ``clock_tap_1/A``) to
218 ps.

===================================== ======== =========
slew at SS, final database            this run third run
===================================== ======== =========
``place4654/A`` (frozen, ``_18203_``) 172.8 ps 329.3 ps
``eco_82/A`` (patch)                  81.1 ps  329.3 ps
worst pin on a touched net            217.2 ps 329.3 ps
worst pin of the slice                253.5 ps 329.3 ps
pins over 320 ps (sign-off)           0        7
===================================== ======== =========

This run's figures in the first four rows come from a timing session on the
flow's extraction of the final database. The third run's column and the last
row come from sign-off. The worst touched pin is ``eco_72/A`` on ``_17783_``,
one of the nets left unsplit, and the slice's worst is ``_54417_/A1`` on the
frozen ``net3684``, which the patch does not touch.

``make eco-grt`` took 3 min 21 s at 2.5 GB with 4 threads and routed the
263 nets that the stage touched again at global route, and the patched netlist left nothing to
patch (``--verify``). ``make eco-pd`` with 8 threads took 15 min 12 s,
of which detailed routing took 11 min 30 s at a peak of 19.4 GB (markers
1,484, 180, 149, 14, 0). The flow's extraction reads setup +1.6 ps and hold
+4.9 ps, against +1.9 and +4.9 ps in the third run. The worst setup path
runs from a bank's SRAM through the patch's ``eco_57`` to
``u_walk.update_match[16]``.

Sign-off of the revision gave ``SIGNOFF FAIL rqs_eco`` with 27 checks
passed. Electrical failed on one item only. Its 13 measured items passed,
with no pin over its slew limit in any mode or corner and no input without a
port buffer, but the pending list still holds the row
``rqs_eco:electrical``, which now has nothing under it, and sign-off fails
until the row is removed. Frozen passed (130 added, 14 removed, none resized
or moved), and so did goals (130 of 300 instances, 9 flops), equivalence,
bench, gate-level simulation, coverage, mutants (90% and 85%), DRC and LVS.
Setup slack is +1.6 ps at SS and hold slack +4.9 ps at FF.

With that row removed, the same sign-off run again (``signoff run -j 4``,
about 30 min) gives ``SIGNOFF PASS rqs_eco`` with 28 checks passed, at the
same setup (+1.6 ps) and hold (+4.9 ps) slack.

Abstract of the revision
------------------------

The top's revision (``rbp_eco``), the pass 5 top on the revision's slice
views, failed its macros check on one M6 row: the revision connects
``fill_inv_global``, which the base leaves open, and its route put an M6
wire and an M5-M6 via pad (126.453 to 126.507 um) in a row of the pin edge
region that the base abstract left to the top. Any connection to that M6
pin puts a shape in its row. Two changes close it (0658449):

* The slice abstract takes each M6 pin's row as in use, as tall as an M5-M6
  via pad on its track (54 nm), connected or not. The base abstract gains
  six rectangles (271 in all), so the top was laid out again on it (pass 7,
  ``runs/top_fifth.rst``).
* The revision's route obstructs, for its route only, every M6 row of the
  pin edge region that the abstract leaves open, 72 nm clear of the shapes
  and pins beside them (127 obstructions), and removes them before the
  database is written.

The revision's route stage ran again from its patched database with the
obstructions (4 threads, 28 min 33 s, 18.6 GB; markers 1,484, 180, 149,
14, 0), and its routed DEF is identical to the previous run's. The abstracts
written by ``flow/lib/abstract.tcl`` from the base and the revision
databases are identical, and sign-off of the revision gave ``SIGNOFF PASS
rqs_eco`` (29 checks; setup +1.6 ps, hold +4.9 ps; 130 instances added, 14
removed, none moved; 9 flops).

The top's revision on pass 7 (``signoff run signoff/rbp_eco.toml -j 5``,
87 min beside the base top's run) gave ``SIGNOFF FAIL rbp_eco`` with 25
checks passing, among them macros, DRC, LVS, clocks and the level check (on
the revision's slice and XTA runs). It fails on the base top's open items
(slack, electrical and IR drop, with the same figures) and on ``frozen``,
which stopped because its start database, the frozen top's, is the
revision's final layout itself: the revision changes only the slice views
and GDS under the top. As for XTA's revision, the configuration now has no
``[frozen]`` table (a run of that check alone gives N/A); the full run was
not repeated. Pending rows ``rbp_eco:slack``, ``rbp_eco:electrical`` and
``rbp_eco:ir`` stand for the open items.
