Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it: ordinary operation, limits,
errors and mode changes, and the budgets. Each finding below came with a
failing case, and the plan was fixed as stated before the specification was
written. A second review of the revised plan added DR12 to DR17. The last
column names the testbench run, model, script or run record that covers each
row. A testbench run is written ``test=NAME``, and the run records are in
``runs/``.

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
     - The bank write buffers shrink to 2 entries (1,088 flops fewer), the
       slice is budgeted at 5,000 um2 of cells and about 114 x 190 um, and its
       outline is set from the measured area at RTL freeze.
     - ``make check-floorplan``
   * - DR9
     - At Q = 128 the engine serves 512 queues, which the 256-row descriptor
       context RAM cannot hold.
     - medium
     - Q is 32 or 64, chosen by the first synthesis's cell count, and the
       queue count is 4Q. Keeping Q = 64 whatever the count was not adopted,
       because the requirements accept 32 to 128 and ask for the estimate to
       be approached.
     - ``test=reset`` at Q = 32 and at Q = 64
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
     - A descriptor hits page P. An invalidation of P is taken, purged and
       completed, and the next descriptor of the same page and PASID reuses
       the saved hit without a DTC read and is handed out as OK with the
       revoked frame.
     - high
     - The saved same-page result is cleared at every invalidation intake and
       by reset.
     - ``test=dr1``
   * - DR13
     - After a core reset the engine gives tag 5 to a new page, and the
       host's late completion for the old tag 5 is built as the translation
       of the new page. Old descriptor beats are taken as new ones the same
       way.
     - high
     - The host interface discards every response to a request made before a
       core reset and presents none afterwards. The integration notes state
       this.
     - ``test=reset``
   * - DR14
     - All 8 slots wait for completions of outstanding tags, and a ninth
       invalidation is refused. Under PCIe ordering the completions queued
       behind that posted invalidation cannot pass it, so none of the nine
       ever completes.
     - high
     - A 32-entry intake FIFO accepts invalidations while no slot is free,
       and ``inv_req_ready`` depends on its room alone. The host keeps at most
       32 invalidations outstanding.
     - ``test=capacity``
   * - DR15
     - Tag t is outstanding at the intake of two slots. Its completion is
       discarded for one slot and requested again, but the tag's bit stays set
       in the records, so every repeated completion is discarded as well and
       the translation is requested forever.
     - high
     - Every completion of a tag, kept or discarded, clears its bit in every
       slot's record.
     - ``make model``, ``test=murphi``
   * - DR16
     - Receive DMA polls an empty queue every cycle. Each consume takes the
       bank of the head entry, so the refill write for that entry never finds
       a free cycle and the queue stays empty.
     - high
     - A write-buffer entry that has waited 4 cycles raises
       ``cons_req_hold`` like a walker, and the hold alternates between the
       two kinds of requester.
     - ``test=dr6``
   * - DR17
     - With one buffer per page every descriptor needs a DTC lookup, so the
       lookup stage runs at exactly one per cycle. Every invalidation cut and
       forced purge step then takes a lookup cycle that is never made up, and
       the sustained rate falls below one per cycle once the rings drain.
     - medium
     - Partly fixed. The purge reads only the sets that the range can occupy,
       the specification states the workload conditions for one buffer per
       cycle, and the sustained figure is measured only after the initial
       ring contents are used up. The remaining risk is a workload with no
       page sharing and frequent invalidations, which stays below one per
       cycle.
     - ``test=workload``
