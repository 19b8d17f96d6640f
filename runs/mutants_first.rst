First mutant run
================

The first run of ``signoff run signoff/rbp.toml --only mutants`` on the
passing bench (commit b5b069a, default draw, 8 threads, 621 s while CI ran
beside it) caught too few mutants::

    fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)

The 16 survivors fall into five groups, and each needs a better test. The
design is left as it is.

=================================================== ========================================= ==========================================
survivors                                           why no run sees them                      planned test
=================================================== ========================================= ==========================================
queue enable stuck or inverted in the ``QSTART``    the runs use 16 of the 128 queues, and    ``registers`` starts, fills and drains
match of queues 31, 7 and 22 (2, 100, 107)          never queues 22 or 31 of a slice          every queue of every slice once
fill decode bit of one queue (6)                    same: only low queue numbers get fills    same, with a fill to every queue
slot age counters (12, 90, 105)                     the age only orders walks of slots that   ``dr6`` with several slots loaded in
                                                    wait on write-buffer entries, and no run  consecutive cycles while write buffers
                                                    loads a second slot while they drain      are full
slot mask bits 21 and 24 in the walk and the hit    every range in the runs is small          ``backpressure`` with a 2 MB range and a
check (21, 24)                                      (mask bits above 9 are never set)         1 GB range invalidation
refill pointer bit 2, refill spine round robin,     fairness faults that only delay a         a fairness check: every eligible queue
bank consume read select, purge and fill order,     request or change which one goes first,   is picked within a bound, and every
the cut's drained term, ``CTX_LO`` hold, consume    with the same final result                register write is read back at once
build reset (20, 104, 106, 97, 5, 99, 102)                                                    under traffic
=================================================== ========================================= ==========================================

None of these tests has been written yet, so the mutants row stays open in
``signoff/pending`` with the figures above. CI runs the same draw (the top's
configuration, which holds all the RTL), so the step is open, not failed.
