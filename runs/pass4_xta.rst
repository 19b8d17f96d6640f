XTA in pass 4: edge pins on M5 and edits at global route
========================================================

XTA was run again from the floorplan to global route (``5_1_grt``) on 6
threads, for two changes. Its edge pins now sit on M5 alone, and the clock
and port edits of the routed ECO round now run on the first global route,
ahead of the stock repairs. Detailed routing was not run. The databases of
pass 2 served for calibration.

Edge pins
---------

The top's DRC found the corner-to-corner rule M3.S.6 broken at two of XTA's
north pins (``inv_req_data[113]`` and ``tr_cpl_data[97]``). Both were M3
pins, 18 nm wide, 15 nm by 13 nm off the corner of another net's via pad,
and the router does not model the rule. The floorplan cycled the north and
south pins over M5 and M3, so about half of the 1,269 pins were on M3.

``flow/xta/setup.tcl`` now gives ``pin_layers {M5}``, as the stock ASAP7
flow does for these edges. The count fits. The north edge has 812 pins over
268 um and the south edge 457 over its 126 um window at the spine, and the
M5 strap keep-outs (0.51 um in every 5.4 um) take about a tenth of the
tracks. Every pin found a free track, the closest pair is 0.096 um apart
(two M5 pitches), and the pin order along each edge is exactly that of
pass 2. The reserved M6 bands and the outline are unchanged.

Clock and port edits at global route
------------------------------------

``flow/xta/grt_eco.tcl`` runs on the first route's parasitics. It splits
clock leaves above 55 ps at SS, adds a buffer under each port branch that
is earlier than 35 ps before the mean, resizes late port leaves, mends port
hold with a 15 ps margin and repairs setup with a 40 ps margin. Each group
is routed incrementally and estimated again before the next. After the odb
edits of the leaf split, the estimate from global routing alone left nets
marked invalid, and the next resizer command stopped on them (EST-0104), so
the script estimates every net from placement first.

The thresholds come from pass 2's ``5_1_grt.odb``, routed again in a
session of its own and compared with its sign-off:

================================== ============== ==============
figure                             estimate (SS)  sign-off
================================== ============== ==============
retry_pasid leaf, clock pin slew   167 ps         138 ps (TT)
pins in leaves above 70 ps         93             76 over 60 ps
earliest port branch               -67 ps         -82 ps
setup, probe_index to l2_in_range  -63.8 ps       -99.1 ps
hold, refill and scan inputs       -55.1 ps       -63.2 ps (SS)
================================== ============== ==============

A session with only the TT Liberty, on the same database, read quite
different slews on the same leaves (85 ps on the retry_pasid leaf, 134 ps
on ``u_completion.c2_high``), so the per-net comparison is weak.

Results
-------

============================ =========== =========== =========== ===========
figure                       pass 2 grt  pass 2      pass 4 grt  pass 4 grt,
                                         sign-off                rerouted
============================ =========== =========== =========== ===========
overflow                     0           --          0           --
setup WNS (SS)               -57.9 ps    -99.1 ps    -18.6 ps    -123.8 ps
setup TNS                    -2.12 ns    --          -0.28 ns    -5.73 ns
hold WNS (SS)                --          -63.2 ps    --          -77.1 ps
hold WNS (FF)                --          -54.3 ps    -70.8 ps    -93.1 ps
hold WNS, both corners       -54.0 ps    -63.2 ps    -70.8 ps    -93.1 ps
clock pin slew (TT)          134 ps      138 ps      --          198 ps
pins over 60 ps (TT)         54          76          --          30
port skew (SS)               67 ps       82 ps       --          98 ps
slew and cap violators       --          21          0           78
cells                        60,808      60,808      61,261      61,261
utilization                  52.5%       52.5%       52.7%       52.7%
============================ =========== =========== =========== ===========

The column "pass 4 grt" is the flow's own report (``reports/5_1_grt.rpt``).
The last column is a separate session that read ``5_1_grt.odb``, ran a
fresh global route, as the detailed routing stage will, and estimated from
it. Pass 2's figures under "pass 2 grt" come from the same kind of session.
Figures of both partitions rest on the SRAMs' typical-only views and are
estimates.

The fresh route reads much worse than the flow's report. The incremental
routes of the edited nets are shorter than those that a full route gives,
and the gated leaves of ``u_completion`` change most. In the flow's session
the ``u_e`` leaf of the retry_pasid registers read under 55 ps and was not
split, while the fresh route reads it at 153 ps at SS and 143 ps at TT.
The clock pin slew item is therefore open, and the split should be judged
on a full route.

Setup path into the lookup
--------------------------

The -99 ps path of pass 2 starts at ``probe_index[4]`` and ends at
``u_lookup.l2_in_range[1]``. It takes 948 ps from the launch clock pin
against 941 ps available with no skew. About 300 ps of that is the fanout
buffers of ``probe_index`` and the 8-to-1 read of the staging entry's page
(``u_staging``). The rest is the masked compare against the eight slots in
``xta_range_match``, with two wires of about 19 fF each (driven by an
AO22x1 and an AND5x2, 128 ps and 78 ps). The capture branch behind the
``u_lookup.u_l2`` clock gate arrives 92 ps before the launch register's
ungated leaf. The gated branches of the tree come out 40 to 90 ps earlier
than the ungated leaves, which sit behind a chain of six delay buffers at
the register tree's root. The same split drives the port skew, because
the ungated port leaves (``clknet_leaf_1``, ``_3`` and ``_98``) come 85 to
98 ps after the mean, and the hold misses at the ``refill_`` input
registers, whose setup leaves no room for delay cells.

The repair at a 40 ps margin brought the flow's reg-to-reg slack to +8.6 ps,
but the fresh route reads the path at -59.4 ps. The flow can still gain
from useful skew (a delay buffer under the ``u_lookup.u_l2`` gate, whose
``l2_in_range`` paths onward had 606 ps to spare) and from a tree whose
gated and ungated branches are balanced. Neither was run. Only an RTL
change removes the staging read from this stage. ``xta_lookup`` can
register the page, PASID and valid bit of each issued descriptor in the
same cycle as ``probe_index`` (from ``issue_entry``, 2 x 57 flops), so
that the range compare and the DTC way compare start from flops. That
adds no cycle.

Output paths
------------

The port path of ``fill_l0_data[112]`` (-43.6 ps at sign-off, -19.6 ps in
pass 2's rerouted estimate) starts at an SDFHx1 whose QN drives 14 fF
(182 ps of slew, 133 ps clock to output) to two pins, ``fill_l0_data[112]``
and ``fill_l0_index[8]``, through an INVx1 and two BUFx2. In pass 4 the
rerouted estimate gives these outputs +60 ps. The 37 register paths into
the ``fill_l0_data`` registers from ``u_fill_bus.credits`` (-45.8 ps at
sign-off) are placement distance.

Not done
--------

Detailed routing and sign-off were not run. The new hold misses at the
``refill_`` inputs (-93 ps at FF on the fresh route), the ``u_request``
backing entries (-124 ps on the fresh route) and the clock pin slew of the
``u_completion`` leaves are open.
