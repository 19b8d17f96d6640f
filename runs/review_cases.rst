Review cases in the testbench
=============================

The design review's checked cases for the two-wide lookup had been run only
on a copy of the testbench that read XTA's internals. Two of them are now
checks of the committed testbench, and DR18 is a named run of
``tests/run_bench.sh`` that is expected to fail until the RTL changes.

The testbench sees only the engine's ports, as sign-off requires, so each
case counts what the ports prove about XTA's state when the event is taken,
and fails when the state was not reached. ``tests/run_bench.sh`` also binds a
probe (``tb/rbp_tb_probe.sv``) that reads XTA's FIFOs, lookup pipeline and
lanes, and fails the run when a case missed its state or a broadcast left
with an entry still ahead of the lanes. Sign-off builds the testbench without
the probe.

What the runs do
----------------

``test=cases`` then ``more=inuse_invalidation``
   The header channel polls an empty queue whose head lies in bank b of one
   slice, so that bank is read in every cycle and a refill write reaches it
   only through a ``cons_req_hold``. Their refill requests sent first, 28
   queues of the slice then each get one cached buffer in bank b. The two
   credits and the slice FIFO fill, R stops at the next hit of the slice,
   and a beat waits at ``dr_rsp``. The invalidation of page P is sent once a
   beat has waited 4 cycles with no miss, which only a full slice FIFO
   explains. Eight rounds alternate between slices 0 and 1 and move through
   the banks, and four have S = 1. A queue of another slice keeps entries of
   P on chip. After ``inv_cpl`` every entry of the range looked up before
   the cut must come back REVOKED.

``test=reset`` then ``more=reset_inflight``
   Slices 1 to 3 refill from a burst of cached hits whose consecutive pages
   alternate in parity, and six entries of slice 0 for bank 0 wait behind
   polls. The core is reset in the first cycle in which the ports show an
   entry of slice 0 still in XTA beyond its two credits, a beat taken in the
   last 3 cycles, and more descriptors taken in the last 128 cycles than
   128 plus all that XTA can hold ahead of the lanes. Afterwards the queues
   restart at the same indices. All 48 cached pages must be translated
   again, and slice 0 must take as many descriptors for bank 0 before a beat
   waits as before the reset (12), which a leftover credit or write-buffer
   entry would change.

``tests/run_bench.sh dr18``
   The refill stress of ``test=cases`` with the stress pages 2 apart, taken
   in turn, so every lookup reads SRAM A. It is judged by the descriptors
   taken at ``dr_rsp`` per cycle in the 4,000-cycle window, against 1.0. The
   OK records are not used, because they also count the entries that the
   rings held when the window opened (1.027 with pages of one parity). The
   run is not in the design files, since it fails on the frozen RTL, and the
   script lists it as an expected miss.

Results
-------

Before, the cases were run once on a copy of the testbench. Now they run in
every bench check.

========================== ================================ ================================
case                       copy of the testbench            committed run
========================== ================================ ================================
in-use invalidation        8 invalidations in the stress,   8 rounds, each sent with a beat
                           one cut with a FIFO full,        held by a full FIFO (probe: 8 of
                           175 REVOKED                      8 cuts with a FIFO at 2, 7
                                                            descriptors unretired), 24
                                                            holds, 36 range entries unwritten
                                                            and 12 on chip, 96 REVOKED of at
                                                            least 56, inv_cpl within 517
                                                            cycles
reset in flight            one reset, 64 pages translated   one reset (probe: slice FIFOs
                           again                            0 0 0 1, 3 descriptors unretired,
                                                            both lanes busy), 48 of 48 pages
                                                            translated again, 12 descriptors
                                                            for bank 0 before and after
DR18, pages 2 apart        3,976 lookups in 4,000 cycles    0.994 descriptors a cycle
                                                            (expected miss)
========================== ================================ ================================

Sign-off's checks ``design`` and ``bench`` pass for every configuration that
carries the top testbench (``signoff run -j 1 signoff/NAME.toml --only
design,bench``, the top's two checks in separate runs)::

    rbp  PASS  bench        16 of 16 items passed, 126 s
    rqs  PASS  bench        16 of 16 items passed, 116 s
    xta  PASS  bench        16 of 16 items passed, 118 s
    rbp, rqs, xta  PASS  design       14 of 14 items passed

The partitions' bench runs are the top's, with ``u_rqs0`` and ``u_xta`` named
as the instances, so all three give the same records. In the rbp run:

    reset in flight: 1 entries at least ahead of slice 0's write buffer, the last beat
    taken 1 cycles before, two lanes busy in 13 cycles at least of the last 128; after it
    48 of 48 cached pages translated again, 12 descriptors taken for bank 0 before a beat
    waits (12 before the reset)

``tests/run_bench.sh`` (one build thread, on a loaded machine)::

    reset             5.8 s  BENCH PASS
        PROBE reset: 1 core resets, 1 with a FIFO entry waiting, descriptors unretired and both lanes busy
    cases             5.9 s  BENCH PASS
        inuse invalidation: 8 invalidations, 4 with S = 1, 8 taken with a beat held by a full
        slice FIFO, 24 holds before them, 36 entries of the range unwritten and 12 on chip,
        96 REVOKED of at least 56, inv_cpl within 517 cycles
        PROBE inuse: 8 cuts, 8 with a slice FIFO full, longest 79 cycles, 0 broadcasts with
        entries still ahead of the lanes

The DR18 run::

    dr18              1.6 s  BENCH FAIL: 1 errors in run dr18
        ERROR cycle 7676: dr18: expected at least 1.000 descriptors a cycle taken at dr_rsp
        with pages of one parity, saw 0.994 (1.027 OK records a cycle)
        FIGURE refill_descriptors_per_cycle 0.994
        expected miss: dr18

Each check seen to fail
-----------------------

Each fault was made in a scratch copy of the repository and selected by a
plusarg, and never committed. The copy was built with ``tests/run_bench.sh``
and run as ``obj/rbp_tb +verilator+seed+1 +test=NAME +FAULT +period_ns=1``.

===================================== ==================== =====================================================
fault                                 run                  result
===================================== ==================== =====================================================
none                                  inuse_invalidation   BENCH PASS
no polls (testbench), so no write     inuse_invalidation   BENCH FAIL, "expected refill writes held behind the
waits for a hold                                           polls before the invalidation, saw no
                                                           cons_req_hold" in all 8 rounds
the cut ends without waiting for the  inuse_invalidation   BENCH PASS at the ports (96 REVOKED, no OK record of
per-slice FIFOs                                            the range); the probe fails it, "expected empty FIFOs
                                                           and no unretired descriptor at every broadcast, saw 8
                                                           of 8 without"
XTA keeps a credit pulse that a       reset_inflight       BENCH FAIL, "expected slice 0 to take 12 descriptors
slice sends during XTA's reset        (earlier version)    for bank 0 before a beat waits, as before the reset,
                                                           saw 13"; BENCH PASS with the committed version
none                                  reset_inflight       BENCH PASS
the DTC clear after a core reset      reset_inflight       BENCH FAIL, "expected all 48 cached pages translated
writes nothing                                             again after the core reset, saw 0", then "safety:
                                                           expected no translation from before the core reset"
===================================== ==================== =====================================================

The DR18 check fails on the frozen RTL itself. The credit fault was caught
by a version of ``reset_inflight`` that took the reset about 600 cycles later,
with the same credit check. The committed version takes the reset in the
burst, when no slice returns a credit during XTA's reset, so this fault does
not act and the run passes. A leftover credit that comes from another timing
is therefore caught only when it happens in the run.

What is not covered
-------------------

The ports cannot show an entry reaching a slice after its broadcast unless
the walk has already passed the entry's row, so a cut that does not wait for
the FIFOs still passes the sign-off runs. The late entries land while the
walker of the polled bank is slowed by the same holds and is flagged by it.
Only the probe of ``tests/run_bench.sh`` fails that fault. The reset case
shows at the ports that an entry of slice 0 is still in XTA, not that it
waits in the FIFO, and that two lanes were busy within the last 128 cycles,
not at the reset edge. The probe reads both at the edge. The first checked
row of the review, the sweep of an invalidation over a pair of one page, is
still covered only by ``test=dr6`` and the copy of the testbench.

The two checks add about 27,000 and 20,500 cycles to ``test=cases`` and
``test=reset`` (4.5 s and 3.4 s in the same script run), so the twelve runs
took 44.3 s together, against 33.4 s before and the 40 s that sign-off asks
for. ``tests/run_bench.sh --q64`` now runs ``reset_inflight`` too, and was not
run at Q = 64.
