Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. Each finding below came with a
failing case, and the plan was fixed as stated before the specification was
written. A second review of the revised plan added DR12 to DR17. A review
of the two-wide lookup that came with DR17's fix added DR18, and a review of
the slice's leaf-level clock structure, before it was built, added DR19 to
DR25. DR26 and DR27 come from the flow's own runs after that. The cases that
the two-wide review worked through and refuted follow DR27 as checked rows,
because the
committed testbench does not reach all of them, and the protocol models still
hold the one-wide lookup. The last column names the testbench run, model,
script or run record that covers each row. A testbench run is written
``test=NAME``, and the run records are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 37 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - A DTC hit is read in cycle 100 and built in cycle 102, while the
       invalidation is taken in cycle 101. The broadcast overtakes the entry,
       the walker passes its row before the write lands, and after the
       completion a consume returns the stale frame. A completion accepted one
       cycle before intake escapes the same way.
     - high
     - XTA cuts at the fill bus. It stops new lookups and completions, lets
       everything past the DTC read or already accepted reach the bus or be
       discarded, empties the fill queue, and only then records the
       outstanding tags and sends the broadcast. A tag counts as outstanding
       until its entry is on the bus.
     - ``make model``, ``test=dr1``
   * - DR2
     - A consume passes its check and waits in the top while its response
       port is not ready for 2,000 cycles. The walk skips the entry, which is
       no longer ready, the invalidation completes, and then the OK record
       with the old frame is delivered.
     - high
     - When the last ``inv_done`` of a slot arrives, the top records each
       channel's responses issued and not delivered, and releases the slot
       only after that many have been accepted at the ports.
     - ``test=dr2``
   * - DR3
     - With the Global change enabled, a Global invalidation for PASID A
       leaves a Global translation of PASID B in the DTC, and the next
       descriptor in that page hits it and is handed out as OK. Entries built
       from hits also lacked the Global bit.
     - high
     - In the base revision XTA purges, discards and checks hits by page range
       alone, in any PASID, and each DTC way keeps the Global bit, so XTA is
       unchanged by the ECO.
     - the ECO revision's testbench, a later run with the ECO patch applied
   * - DR4
     - A translation completion with an error status, or without write
       permission, either fills the DTC and hands out a frame that was never
       granted, or is dropped and leaves its queue stuck at an entry that
       never becomes ready.
     - high
     - Such a completion fills nothing and builds an entry with FAULT set.
       The consume returns FAULT with the address zeroed and the buffer ID and
       length given.
     - ``test=dr4``
   * - DR5
     - The DTC valid bits live in SRAM, which a synchronous reset does not
       clear. After a core reset in mid-purge, or at power-up from random
       contents, the first descriptor can hit a revoked or random
       translation, and the pending invalidations had no defined outcome.
     - medium
     - After every core reset XTA writes all 64 sets invalid before its ports
       take traffic. Invalidations pending at a core reset are dropped without
       a completion, as a function-level reset does. Keeping their ITags was
       not adopted, because it needs a second reset and the host discards them
       on a function-level reset anyway.
     - ``test=dr5``, ``test=reset``
   * - DR6
     - After eight consumes to bank 0 the walker took the bank in a request's
       cycle 3. That request left a cycle late and met the next request from
       another slice in the channel return register, so one response was lost
       or reordered.
     - high
     - A consume is never delayed inside the slice. A walker that has waited 4
       cycles raises the registered ``cons_req_hold``, the spine issues
       nothing to that slice in the matching cycle, and the walker takes the
       freed slot. A waiting walker also beats refill writes.
     - ``make model``, ``test=dr6``
   * - DR7
     - Each lookup took the DTC port for a cycle and each fill two, so at a
       25% miss rate XTA built 0.67 entries a cycle, and the single-lane fill
       bus also carried the broadcasts.
     - high
     - Lookups own the DTC port, fills use free cycles from a 4-entry queue
       and are dropped when it is full, a same-page descriptor skips the
       lookup, the purge runs in free cycles while a hit in a pending range
       counts as a miss, and the fill bus has two lanes. The specification
       states the miss rate, translation latency and descriptor read latency
       at which one buffer per cycle holds.
     - ``test=workload``
   * - DR8
     - About 8,900 scan flops at 0.3645 um2 take 3,250 um2, so a 4,000 um2
       cell budget was spent before logic, and utilization came to 52 to 56%
       against 50%.
     - medium
     - The bank write buffers shrink to 2 entries (1,096 flops fewer), the
       slice is budgeted at 5,000 um2 of cells and about 114 x 190 um, and its
       outline is set from the measured area at RTL freeze. The first
       synthesis gave 5,229 um2 of cells at Q = 32 before repair, so the
       outline grows.
     - ``make check-floorplan``
   * - DR9
     - At Q = 128 the engine serves 512 queues, which the 256-row descriptor
       context RAM cannot hold.
     - medium
     - Q is 32 or 64, chosen by the first synthesis's cell count, and the
       queue count is 4Q. Keeping Q = 64 whatever the count was not adopted,
       because the requirements accept 32 to 128 and ask for the estimate to
       be approached. The first synthesis gave a slice 37,586 logic cells at
       Q = 32 and 47,544 at Q = 64, so Q is 32. Both are far above the
       20,000 estimate.
     - every run at Q = 32, ``test=reset`` at Q = 64 (``tests/run_bench.sh --q64``)
   * - DR10
     - A 30 um spine is a channel between partitions and breaks the 12 um
       limit.
     - medium
     - The spine is 12 um wide. The top's cells fit in it, in the other
       channels and in a south strip, and the north-south buses (about 780
       wires) run on M7 over the slices' inner halves with repeaters about
       200 um apart.
     - ``make check-floorplan``
   * - DR11
     - With the scan flop's 85 to 100 ps clock-to-output, 32 to 37 ps setup
       and the 5% derate, a path built to 865 ps fails by about 83 ps at SS.
     - medium
     - The stage budgets are about 780 ps inside a partition, 750 ps across
       partitions and 705 ps into a bank, as derived in the specification.
     - placed SS timing in ``runs/``
   * - near miss
     - The early bank clock shrinks to about 33 ps at FF, which leaves about
       25 ps of hold slack at the bank inputs.
     - not counted
     - No change. The margin is checked at FF.
     - the first routed run in ``runs/``
   * - DR12
     - XTA looks up page P for PASID 5, hits frame F and keeps the result for
       the next descriptor. The host invalidates P, and the purge, the walks
       and ``inv_cpl`` all finish before another descriptor comes. The host
       gives F to another process. The next descriptor is again P and PASID
       5, so it reuses F without a DTC read. No slot is pending any more, so
       neither the hit check nor a walk sees it, and receive DMA writes into
       the other process's memory.
     - high
     - The saved same-page result is cleared in the cut of every
       invalidation, when the FIFO's head takes its slot and before the
       broadcast, and by reset. Clearing it when the FIFO accepts the request
       is not enough (a model counterexample).
     - ``test=dr1``, ``make model``
   * - DR13
     - A descriptor read for queue 7 and translation tag 0 are outstanding
       when the core is reset alone. The engine forgets both and drops its
       readies, so the host interface holds their responses. After the reset
       the old beat is taken as queue 3's descriptors, with every later beat
       one off, and the old completion for tag 0 gives its frame to the new
       request of tag 0.
     - high
     - The host interface discards every response to a request made before a
       core reset and presents none afterwards. The engine cannot do this
       itself, because beats carry no tag and tags are given out again.
       *Integration notes* state it as a requirement on the host interface,
       and the testbench's host model keeps it.
     - ``test=reset``
   * - DR14
     - Eight invalidations are pending, each waiting for tag 5, so
       ``inv_req_ready`` is low. The host sends a ninth invalidation and then
       the completion for tag 5. PCIe keeps the completion behind the posted
       invalidation, so nothing moves again.
     - high
     - The intake FIFO holds 32 invalidations, one for each ATS ITag, and
       ``inv_req_ready`` depends on its room alone, not on a free slot. The
       FIFO adds 2,048 flops to XTA. The host model keeps PCIe order.
     - ``test=capacity``
   * - DR15
     - Tag 5's completion is discarded for a pending invalidation and
       requested again. The tag still counts as outstanding, because its
       entry never reached the bus, so the invalidation keeps waiting for it
       and discards each new completion too. The translation is requested
       without end and the invalidation never completes.
     - high
     - On every completion of tag t, kept or discarded, bit t clears in
       every slot's record. A completion is discarded only if its bit is set
       in a pending slot's record and its page lies in that slot's range, so
       the repeated request is discarded again only for an invalidation taken
       after it.
     - ``test=murphi``
   * - DR16
     - Receive DMA polls an empty queue in every cycle. Only a walker could
       ask for a bubble, so the refill write for the head entry never gets
       its bank. The 2-entry write buffer fills, its missing fill credit
       stops the ordered fill bus to all four slices, and an invalidation
       behind it hangs too.
     - high
     - A write-buffer entry that has waited 4 cycles raises
       ``cons_req_hold`` as a walker does. When both wait, the hold
       alternates between them.
     - ``test=dr6``
   * - DR17
     - Every descriptor passes a lookup stage that takes one a cycle, and the
       second lane carries only completions. With all hits on distinct pages
       and one invalidation every 1,000 cycles, the review counted at most
       0.936 buffers a cycle. The 4,096 on-chip entries hide the loss for
       about 64,000 cycles.
     - high
     - Lookup capacity is raised to two descriptors a cycle, distinct pages
       included. The DTC becomes 128 sets of two ways, set page[6:0] in row
       page[6:1] of SRAM page[0], so two lookups read both SRAMs in one cycle
       when their pages differ in bit 0, and one of a pair that would read
       the same SRAM waits a cycle. The unpack, the lookup and the retirement
       take two descriptors a cycle, hit entries wait in a 2-entry FIFO for
       their slice ahead of the lanes, and either lane carries any entry. The
       cut ends only when every issued descriptor has retired and the FIFOs
       are empty. The specification requires the refill side to supply more
       than one entry a cycle on average, and the sustained figure counts
       only after the initial on-chip entries are used up. The workload run
       measured 1.133 buffers a cycle, against 0.849 with the one-a-cycle
       lookup on the same testbench (*Sustained throughput of the workload
       run*).
     - ``test=workload`` (window after the initial entries are used up),
       refill stress in ``test=cases``, ``test=dr1`` and ``test=murphi`` for
       the cut; the protocol models do not hold the per-slice FIFOs
   * - DR18
     - Software posts one 4 KB buffer a page on pages of one parity, for
       example at an 8 KB stride. Every lookup then reads the same SRAM, the
       second descriptor of every pair waits, and L0 takes one descriptor a
       cycle, which is DR17's failing case again. In the refill stress of
       ``test=cases`` with the stress pages 2 apart, L0 issued 3,976
       descriptors in the 4,000-cycle window and never two in one cycle,
       against 5,297 with the committed pages. Over 40,000 cycles with an
       invalidation every 1,000 the stress gave 0.997 buffers a cycle with
       pages 2 apart and 1.329 with the committed pages.
     - medium
     - Fixed. The SRAM is chosen by the parity of the whole page instead of
       page bit 0. The row stays page[6:1] and the tag page[35:6], so sets,
       tags and the purge of a range of two or more pages (which reads both
       SRAMs) are unchanged. Only the lookup, the fill and the single-page
       purge take the parity, computed when the descriptor enters staging,
       when the fill is queued and when the purge of a slot starts. Page bit
       0 follows from the SRAM, the row and the tag, so the tag still
       identifies the page in its set. Counted with the issue rule alone, no
       page stride from 1 to 256 gives fewer than 1.26 lookups a cycle,
       while page bit 0 gave exactly 1.0 for every even stride.
     - ``test=cases``, whose refill stress takes pages 2 apart and must
       take more than one descriptor a cycle at ``dr_rsp`` (1.327 after the
       fix, 0.995 with the SRAM chosen by page bit 0).
       ``tests/run_bench.sh dr18`` runs the stress alone
   * - DR19
     - The slice's clock is built with the gates copied to leaf level and the
       tree builder run on the core clock's tap nets alone. The 121 ring clock
       registers then hang on the ring clock pin's net unbuffered, at 349 ps
       of clock pin slew at SS and 258 ps at TT, against 60 ps.
     - high
     - The ring clock is named to the tree builder as well (a trial gave two
       levels, 14.6 ps of slew at SS and a 2.8 ps arrival span). The tree
       stage stops when a register clock pin sits on an unbuffered clock net.
     - ``runs/clock_structure.rst``, sign-off's clock pin slew
   * - DR20
     - The bank clock stubs hang on the west tap nets after the tree is
       built. Their load slows those taps by 4.3 ps, the quarters' mean
       arrivals by up to 14.8 ps, and the worst port offset goes from 25.4 to
       34.6 ps.
     - medium
     - Each bank stub gets a driver of its own on the branch net, beside the
       tap buffer, so the register tree's load does not change.
     - ``runs/clock_structure.rst``, sign-off's port skew
   * - DR21
     - The trunk's quarters split by register median hold 104, 125, 211 and
       289 gate copies, the tree builder clusters two of the four tap nets
       only, and the gate pins' arrival span comes to 32.0 ps against 35.6 ps
       from one root, so the trunk buys about 3 ps.
     - medium
     - The taps split by gate copy count with the same clustering on each, or
       the trunk is dropped for one tree builder run from the root. The
       spread is taken from measurements, not the estimate.
     - ``runs/clock_structure.rst``
   * - DR22
     - One scan band per slice assumes no skew between leaves. Leaves spread
       by 54.6 ps at SS and 33.7 ps at FF, while a shift hop at FF has about
       20 ps of hold to spare after clock-to-output and uncertainty.
     - low
     - Chains keep their 20 ps bands of clock arrival.
     - sign-off's hold in shift mode at FF, ``make scan-shift``
   * - DR23
     - The plan bounds a port register's offset by half the arrival spread.
       One leaf buffer moved 20 um by legalization gave a port register
       +47.8 ps in a span of 66.8 ps.
     - low
     - The late port offset is bounded as the latest register less the mean,
       with the difference between taps included, and the flow fails when a
       gate copy sits more than 3 um from its leaf buffer.
     - sign-off's port skew at SS, TT and FF
   * - DR24
     - The ungated first stage (BUFx4) matches a gate copy (ICGx1) at 40 ps of
       input slew only. From the Liberty, ungated less gated is -2.5 to
       +5.6 ps at SS over 10 to 60 ps of slew, and +1.8 to +9.5 ps at FF.
     - low
     - The first stage is chosen at the measured gate pin slew and checked at
       SS and FF.
     - ``runs/clock_structure.rst``, port skew at FF
   * - DR25
     - With the bank stubs on the tap nets, the banks are clocked 80 to 98 ps
       ahead of the registers' mean, not 70 to 85 ps, which takes 20 to 38 ps
       more from the paths into the banks than the 60 ps that their budget
       allows.
     - low
     - The tap search logs each bank's lead, and the bank input budget is
       taken from it.
     - the tree stage's log, setup at the bank inputs at SS
   * - DR26
     - Chains stitched in bands of clock arrival (DR22) put neighbours on
       leaves whose clocks part at the tree's root. The 5% early and late
       derates then cost a shift hop up to 42 ps against 4 ps of pessimism
       removal, and with the 15 ps hold margin 1,016 of XTA's scan inputs
       took delay cells at global route (about 0.4% of its utilization).
     - low
     - XTA's chains follow the clock tree depth-first, so that neighbours
       share their clock down to one leaf or its branch, and shift paths
       are repaired to 5 ps of margin, the rest to 15 ps. At the tree stage
       the scan inputs under 5 ps of hold slack went from 189 to 42.
     - ``runs/pass6_xta.rst``, sign-off's hold in shift mode at FF
   * - DR27
     - The Global invalidate ECO must fit in 300 instances with the clock
       tree and pins frozen, but the base synthesis merged each compare
       site's PASID compare into its page compare tree, so a patch had to
       copy all 40 sites (1,503 instances added, 1,249 removed).
     - medium
     - The slice's synthesis keeps each site's PASID hit, page hit and match
       as nets of their own, where the revision's owner term goes in, and
       the placement leaves room beside the slot and compare logic.
     - ``runs/eco_global.rst``, the ECO revision's [frozen] targets,
       ``make own-eco``
   * - checked
     - A pair of page P issues in the cycle in which the cut for an
       invalidation of P starts. The first reuses the saved hit and the
       second reuses the first one's result, so both carry the old frame
       past the clear of the saved result.
     - no fault
     - Both lookups issue before the cut closes L0, so they retire, leave the
       slice FIFOs and reach their slice ahead of the broadcast, and the walk
       covers them. The saved result's valid bit clears in that cycle, so the
       first descriptor after the broadcast reads the DTC, and the new slot's
       hit check at L1 turns its hit into a miss.
     - ``test=dr6`` issues a pair with a reuse in the first cycle of a cut 57
       times, twice with the first reusing the saved result. A sweep on the invalidated page itself (four patterns of P and
       a neighbour in one beat, the invalidation from 6 cycles before the
       beat to 16 after, S = 1 in one pattern) ran on a copy of the
       testbench with 92 invalidations, 124 REVOKED records and no error.
       ``test=dr1`` sweeps single descriptors only
   * - checked
     - An invalidation of a page in use is taken while one slice's FIFO is
       full and its write buffers wait behind full-rate consumes. The cut
       waits for the FIFOs and the FIFOs wait for fill credits, so the cut
       could stall, or a FIFO entry could follow the broadcast.
     - no fault
     - The broadcast waits for empty FIFOs, an idle completion path and no
       unretired descriptor, and the FIFOs lie before the lanes. The credits
       always come back, because a write-buffer entry that has waited 4
       cycles raises ``cons_req_hold`` (DR16).
     - ``test=cases`` with ``more=inuse_invalidation``. Eight invalidations
       of cached pages in use (four with S = 1) are each sent while a beat
       waits at ``dr_rsp`` behind a full slice FIFO, whose write buffers wait
       behind polls at full rate. Every invalidation completes, and every
       entry of the range looked up before its cut comes back REVOKED after
       ``inv_cpl``. ``tests/run_bench.sh`` also reads XTA's FIFOs at each cut
       and requires one of them full
   * - checked
     - The core is reset while a hit entry waits in a slice FIFO, five
       descriptors are between L0 and R and both lanes carry entries. XTA's
       units behind the ports take the reset a cycle late, so they could put
       an entry on the bus after the slices have been cleared, or leave a
       credit count or a DTC way from before the reset.
     - no fault
     - The FIFOs, lanes, credits, staging and lookup take the same registered
       reset, whatever they move in its first cycle is cleared a cycle later
       as the specification's reset rules say, and the DTC clear writes both
       ways of all 128 sets before the first lookup.
     - ``test=reset`` with ``more=reset_inflight``. The core is reset in a
       burst of cached hits to three slices while entries for bank 0 of the
       fourth wait behind polls. Afterwards the queues restart at the same
       indices, all 48 cached pages are translated again, and the slice
       takes as many descriptors for that bank before a beat waits as before
       the reset. ``tests/run_bench.sh`` also reads XTA's FIFOs, lookup
       pipeline and lanes at the reset edge
