XTA in pass 4: edge pins on M5 and edits at global route
========================================================

XTA was run again from the floorplan, for two changes. Its edge pins now sit
on M5 alone, and the clock and port edits of the routed ECO round now run on
the first global route, ahead of the stock repairs. The global route stage
ran on 6 threads, detailed routing on 12, and the database was finished
without the routed ECO round (``ECO=0``) and signed off. The databases of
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

Detailed routing and sign-off
-----------------------------

The router now follows the guides saved with ``5_1_grt.odb`` rather than a
route of its own (``flow/lib/route.tcl``). It reached no marker after eight
iterations in 1 h 37 min on 12 threads, at 27.5 GB at most::

    violations by iteration: 25193, 4633, 3284, 158, 28, 9, 9, 0

``signoff run -j 4 --record signoff/xta.toml`` on the final database::

    SIGNOFF FAIL xta (not signed off): 23 passed; failed: electrical; open: slack, clocks
    fail setup/func/SS: -0.032338 ns (at least 0), u_dtc.u_sram_b.u_ram/rd_out[155]
      to u_dtc.u_sram_b.u_ram/wd_in[82]; 47 of 23680 endpoints miss
    fail output_setup/func/SS: -0.00203 ns, refill_credit$_SDFF_PN0_/QN to refill_credit
    fail hold/func/FF: -0.069442 ns (at least 0), refill_valid to
      u_fetch.refill_in_valid$_SDFF_PN0_/D; 54 of 23680 endpoints miss
    fail port_skew/func/SS/core_clk: 0.068537 ns (at most 0.05),
      translation_enable$_SDFFE_PN0P_/CLK at 0.4431, mean 0.3745; 35 of 982 port registers over
    pass slew/func/TT: 46.949 ps (at most 60), u_completion.c2_high[2]$_DFF_P_/CLK; 0 of 11403 pins over

Electrical failed only on its pending row, which is removed, since no data
pin is over its limit any more. DRC and LVS pass, so the edge pins are clean
on XTA's own windows.

=========================== ============= ============= =========================
figure                      pass 2        pass 4        note
=========================== ============= ============= =========================
setup WNS, SS               -99.1 ps      -32.3 ps      SRAM read into its write
hold WNS, SS / FF           -63.2/-54.3   -58.6/-69.4   ``refill_`` inputs
port skew, SS               82 ps         69 ps         ungated port leaves late
clock pin slew, TT          138 ps        47 ps         passes
data pins over 320 ps       21            0             passes
IR drop                     0.59%         0.58%
power (TT)                  38.6 mW       38.75 mW
cells                       60,808        61,261
utilization                 52.5%         52.7%
router markers              0             0
=========================== ============= ============= =========================

The flow's own report on the final database (``6_extract``) reads setup
-32 ps and hold -70 ps, as sign-off does. The global route stage had read
setup -19 ps on its saved guides, and the session that routed the same
placement afresh had read -124 ps, so the saved guides were the right guide
to the routed result.

Still open
----------

* Hold at the ``refill_`` inputs (-69 ps at FF), whose registers sit on the
  ungated leaves behind the root's delay buffers, and the port skew of the
  same leaves (69 ps). The gated and ungated branches of the tree need
  balancing in ``flow/xta/clock.tcl``, or the routed ECO round has to mend
  the inputs. Neither was run.
* Setup at the DTC's second SRAM, where its read data returns to its own
  write data within the cycle (-32 ps on 47 endpoints), and the
  ``refill_credit`` output (-2 ps).
