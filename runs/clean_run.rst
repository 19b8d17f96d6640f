make signoff from a clean checkout
==================================

``make signoff`` from a clean checkout of acd37fa does not pass. The run
reported for it gives the same figures on two machines and fails on items
that the pending list did not hold:

================================ ======================================= =========
item                             clean run of acd37fa                    limit
================================ ======================================= =========
xta and xta_eco, setup func SS   -5.5 ps, probe_index[3] to              0
                                 u_lookup.l2_port_frame[57], 4 of
                                 24,981 endpoints, TNS -13.1 ps
rbp and rbp_eco, removal shift   -1.2 ps, core_rst_n to                  0
FF                               u_core_reset_sync.sync_stage2 RESETN,
                                 2 of 4 endpoints
rbp and rbp_eco, core_clk port   60.2 ps, u_refill_spine.entry[159] at   50 ps
skew SS                          628.6 ps against a mean of 568.4 ps,
                                 12 of 342 port registers over
================================ ======================================= =========

These rows now stand in ``signoff/pending``. The pass 7 and pass 10 figures
in the README came from layouts that were run stage by stage, partly with
earlier versions of the flow, and the clean flow does not make the same XTA
or top.

The run on this machine
-----------------------

``make signoff`` was started from a clean checkout of acd37fa's flow (the
build folder empty) and stopped when the session ended, during XTA's
stages. What it reached:

============================ ================================================
step                         result
============================ ================================================
floorplans                   pass, 113 s
final-rqs                    pass, 3 h 30 min (its routes waited for XTA's
                             under the route lock)
signoff-rqs                  ``SIGNOFF PASS rqs``, 42 min: setup +5.2 ps SS,
                             hold +5.1 ps FF, 28.55 mW, the figures of slice
                             pass 7 recovered
XTA detailed route           7 iterations (24,274, 4,650, 3,953, 157, 3, 3,
                             0), the same as pass 7's
XTA first routed round       extraction -159.7 ps / TNS -1.84 ns, hold
                             -27.3 ps (pass 7: -75.7 ps, -1.46 ns, +0.5 ps)
XTA second routed round      -86.3 ps / -0.43 ns, hold +2.5 ps (pass 7:
                             -59.2 ps, -0.27 ns)
XTA first fix stage          -11.5 ps / -0.03 ns, hold +5.1 ps after its
                             route (the stage read +7.8 ps on its new nets'
                             estimate)
============================ ================================================

Setup at SS and hold at FF on the flow's extraction. The slice's detailed
route also repeats pass 7's (11,350, 1,687, 961, 42, 5, 5, 0), and its
sign-off gives pass 7's figures. XTA matches pass 7 up to its detailed
route and parts from it at the first routed round, whose route took 8
iterations (25,082, 4,306, 3,432, 89, 16, 12, 12, 0) against pass 7's 7
(24,301, 4,733, 3,626, 120, 3, 3, 0). Pass 7's rounds were run by hand with
the round scripts of their time (*Pass 7: the mended RTL*, "XTA's routed
rounds, second attempt"), and the cause of the difference was not traced. From there
the rounds, fix stages and area recovery work on a different database, and
the top is built on a different XTA view.

XTA's second fix stage, its area recovery, XTA's sign-offs and the whole
top were not reached here, so the top's two misses have not been seen on
this machine. The next step is to finish this run's XTA, read sign-off's
path against the fix stages' and the recovery's own summaries, and mend the
flow where the two part.
