Routed ECO round on both partitions
===================================

Both partitions were finished in pass 2 without the ECO round (``ECO=0``),
so sign-off of those databases left setup, hold, clock pin slew, port skew
and a few slew pins open. This run made the round work from the routed
database and ran it on the slice up to and into detailed routing, and on
XTA up to the point where routing starts. Detailed routing of the slice
did not finish before the end of the session, and neither partition was
signed off again.

How the round works
-------------------

``make build/pd/BLOCK/6_final.odb`` now runs three sessions:

=========================== ===================================================
session                     work
=========================== ===================================================
``eco_extract.tcl`` (5)     extracts ``5_route.odb`` into ``5_route.spef``
``finish.tcl``              ECO round, fill, ``6_final.odb`` and its SDC
``eco_extract.tcl`` (6)     extracts ``6_final.spef`` and writes the final
                            report on those parasitics
=========================== ===================================================

Extraction drops the router's patch wires from the database in memory, so
neither extraction session writes a database. The round reads the placement
estimate first and the extracted SPEF over it, one corner at a time. Nets
that the round adds or changes then fall back to the estimate, and every
other net keeps its extracted parasitics. On the slice the session read
-53.6 ps of setup slack, exactly sign-off's figure. Hold read -41.7 ps
until the constraints were read again after the SPEF, as sign-off does,
which moves the reference register of the port budgets (its early latency
at FF went from 187.8 ps to 180.5 ps, against sign-off's 179.8 ps). After
that the session and sign-off agree on the input hold paths. The final
extraction session, run on pass 2's ``6_final.odb`` of the slice, reads
-53.6 ps of setup and -48.1 ps of hold against sign-off's -53.6 ps and
-47.8 ps.

The edits, in ``flow/BLOCK/eco.tcl``:

1. Clock leaves whose sinks see more than 55 ps at SS are split among
   copies of their driver on the same parent net, so the tree keeps its
   depth. Each copy is placed among the sinks that it takes over.
2. Gated branches whose port registers sit more than 35 ps before the mean
   arrival get a buffer between the clock gate and the tree, one at a time.
   Leaves whose port registers sit more than 30 ps after the mean get a
   BUFx12f driver where theirs is weaker.
3. The constraints are read again, since the budgets count from the mean.
4. ``repair_design`` for the slew pins, then ``repair_timing -setup``.
5. Input ports with hold misses get a delay cell behind their input buffer,
   on those loads whose own paths have twice the delay in setup slack
   (``mend_port_hold``). ``repair_timing -hold`` with a 15 ps margin
   follows.

Netlist edits made through odb leave the estimator's list of changed nets
pending, and the next repair command then stops with ``EST-0104
inconsistent parasitics state``. So after the leaf split every net is
estimated again, the SPEF is read back and the edited nets get their
estimates once more. ``STA-1651`` warnings on that second read name the
sinks that moved to the new leaves and are expected.

Unchanged cells are locked around ``detailed_placement``, so only new and
resized cells move. Every net whose connections changed, or that reaches a
new, resized or moved cell, loses its wire before the incremental global
route ends (``-allow_congestion`` on both calls). If detailed routing stops
on ``DRT-1231``, the nets named in those lines lose their wires too and the
router runs again, up to three times.

On XTA, ``repair_timing -setup`` stopped at its first move with::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Its ECO file therefore runs setup repair with ``-skip_buffer_removal
-skip_gate_cloning``, which then passed.

Slice
-----

The round on the slice::

    clock leaf clknet_3_3_0_u_slots.g_slot\[0\].slot_clk: 152 ps at 19 sinks, split in 3
    clock leaves: 31 split, 34 leaf buffers added
    port registers under u_slots.g_slot\[3\].slot_clk: early by more than 35 ps, one BUFx6f_ASAP7_75t_L added
    port registers on clknet_leaf_22_core_clk_regs: later than 30 ps after the mean, BUFx4_ASAP7_75t_L replaced by BUFx12f_ASAP7_75t_L
    port hold mend round 0: 100 delay cells, 108 ports with endpoints under 15 ps
    [INFO RSZ-0032] Inserted 253 hold buffers.
    eco: 429 cells added or changed, 847 nets to route again

The slot branches of slots 3 and 6 and the bank input branch took two
buffers each, and slot 5 and the refill read branch one. No port register
gated branch was left more than 35 ps from the mean at SS or FF. The remaining
hold misses are the doorbell and refill credit inputs, whose registers
still sit late: ``u_refill.credit_in`` at -16.9 ps and ``doorbell_valid``
at -16.7 ps, where the port paths had no more setup slack for a delay cell.

Detailed routing, on 8 threads::

    [INFO DRT-0199]   Number of violations = 4396.      (iteration 0, 34 min)
    [INFO DRT-0199]   Number of violations = 1704.      (iteration 1, 30 min)
    [ERROR DRT-1231] Pin u_queue_state.g_queue\[20\].head_q\[1\]$_DFF_P_/SI does not have access point

The router found routed nets in the database, so its first three
iterations only route the nets that lost their wires, but it still visits
every tile of the die in iteration 0. The 4,396 first markers are spacing,
shorts and end-of-line keep-outs on every layer (740 M1 and 727 M2 spacing
markers are the largest groups), between the new wires and old ones that it
may not move until iteration 3. The ``DRT-1231`` came 64 minutes in, during iteration 2, on a scan input of
a register that the round did not touch. The second run kept the first
run's wires and started at its 1,704 markers, but its iteration 0 again
visited the whole die and the count rose to 5,415 at 80% after 17 minutes.
It was stopped there, after 1 h 38 min and 23.1 GB at most, as it was not
converging. ``6_final.odb`` of the slice is therefore still pass 2's.

XTA
---

The round ran to the end of the incremental global route::

    clock leaves: 15 split, 20 leaf buffers added
    port hold mend round 0: 57 delay cells, 57 ports with endpoints under 15 ps
    [INFO RSZ-0032] Inserted 93 hold buffers.
    eco: 647 cells added or changed, 1258 nets to route again

The split leaves include the retry entry leaves of ``u_completion.u_e``
(up to 140 ps at SS). Two fetch branches stay between 35 and 41 ps early at
SS after three buffers each. Four late leaves already have BUFx12 drivers
and were kept, so the late ``refill_credit`` register, which set the port
skew at TT and FF in pass 2, is not mended by this round. Detailed routing
of XTA was not started, and its session was stopped while it waited for
the slice's router. XTA's first routing pass alone took 49 minutes in pass
2, and only one router may run at a time on this machine.

Figures
-------

Pass 2 figures are sign-off's on the ``ECO=0`` databases. The ECO figures
are the round's own, at SS and FF after the incremental global route, with
the new and changed nets on placement estimates. They are not sign-off
figures.

========================= ======================= =================== ======================= ===================
figure                    rqs, pass 2 (sign-off)  rqs, ECO (flow)     xta, pass 2 (sign-off)  xta, ECO (flow)
========================= ======================= =================== ======================= ===================
setup WNS                 -53.6 ps (6 endpoints)  -2.8 ps             -99.1 ps (283)          -13.8 ps
setup TNS                 -0.08 ns                -0.003 ns           -4.57 ns                -0.36 ns
hold WNS, SS / FF         -45.3 / -47.8 ps        -16.9 ps (both)     -63.2 / -54.3 ps        +8.0 ps (both)
clock pin slew, TT        147.7 ps (94 pins)      not measured        137.8 ps (76 pins)      not measured
slew pins over 320 ps     3, worst 396.6 ps       3 found, repaired   21, worst 362.3 ps      29 found, repaired
port skew                 58.2 ps                 within 35 ps (SS)   82.4 ps                 41 ps early (SS)
utilization               49.1%                   49.3%               52.5%                   52.7%
cells                     42,980                  43,382              60,808                  61,257
========================= ======================= =================== ======================= ===================

What was not run
----------------

- The slice's detailed route was stopped, so there is no ECO database,
  extraction, GDS or sign-off of the slice. The final extraction session
  was only run on pass 2's database.
- XTA was not routed and not signed off.
- Clock pin slew at TT was not measured after the split. The round judges
  leaves at SS, and the new leaf wires are estimates.
- The two remaining input hold misses of the slice (-16.9 ps) and XTA's
  setup misses at ``u_fetch.refill_in`` (-13.8 ps) were left as they are.
