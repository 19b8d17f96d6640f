RBP engine specification
========================

The RBP engine posts receive buffers for one PCIe Gen6 x16 host interface of
a SmartNIC and serves 128 receive queues. Software posts buffers by IOVA into
descriptor rings in host memory and rings a doorbell. The engine fetches the
descriptors ahead of packet arrival, has each buffer translated by ATS and
keeps the translated entries in on-chip rings, so that receive DMA gets a
physical buffer on every consume request. Host invalidations revoke entries
while packets still land, and the engine never hands out a revoked
translation after it has completed the invalidation.

The ports, fields and registers are given in *RBP engine interface*. This
document describes how the engine works and derives its sizes and budgets.

Levels
------

The engine is built as three levels. The names are fixed because the sign-off
limits and the flow scripts use them.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - Queue slice
     - ``rqs``
     - ``u_rqs0`` to ``u_rqs3``
     - 20,000 each
     - 4 x fakeram_256x128
   * - Translation partition
     - ``xta``
     - ``u_xta``
     - 19,000
     - 1 x fakeram_256x64, 2 x fakeregfile_128x64, 2 x fakeram7_64x256
   * - Top
     - ``rbp``
     -
     - 10,000 of its own
     - none of its own

The cell counts are the requirements' estimates, about 109,000 placed cells
with 21 macros. The first synthesis counted nearly twice as many at the slice
and at XTA (see First synthesis). Every SRAM, clock gate and synchronizer sits
behind a wrapper (``rbp_sram_*``, ``rbp_rf_128x64``, ``rbp_clock_gate``,
``rbp_sync``, ``rbp_reset_sync``).

Sizes
-----

The size parameter is ``QUEUES_PER_SLICE`` (Q), and the engine is built
with Q = 32. Each slice holds 1,024 ring entries in four banks of 256 rows, so
the ring depth per queue is D = 1024 / Q, and the engine holds 4,096 entries
on chip.

.. list-table::
   :header-rows: 1

   * - Name
     - Q = 32 (built)
     - Q = 64
     - Rule
   * - ``RING_DEPTH`` (D)
     - 32
     - 16
     - 1024 / Q
   * - Queues in the engine
     - 128
     - 256
     - 4Q
   * - ``QID_WIDTH``
     - 7
     - 8
     - log2(4Q)
   * - ``LQ_WIDTH``
     - 5
     - 6
     - log2(Q)
   * - ``DIDX_WIDTH``
     - 5
     - 4
     - log2(D)
   * - Rows per queue in one bank
     - 8
     - 4
     - D / 4

Queue ID q belongs to slice q[1:0] as local queue lq = q[QID_WIDTH-1:2].
Software indices (head, tail, buffer ID) are 16-bit free-running counters. The
on-chip entry of software index s is e = s mod D, which lives in bank e[1:0]
at row {lq, e[DIDX_WIDTH-1:2]}. The row address is 8 bits for both values of
Q, so every bank row is used, and consecutive buffers of one queue rotate over
the four banks. For example, software index 37 of local queue 5 is entry 5,
in bank 1 at row {5, 1} = 41 (at Q = 64 it would be row {5, 1} = 21).

Q = 128 would give 512 queues, which the 256-row descriptor context RAM cannot
hold, so we accept Q = 32 and Q = 64 only, and take whichever of the two the
first synthesis found nearer 20,000 cells a slice. That run gave a slice
37,586 logic cells at Q = 32 and 47,544 at Q = 64, so Q is 32. The value is
set once in ``rbp_pkg`` (macro ``RBP_QUEUES_PER_SLICE``), every module takes
it as its default, and no instance overrides it. Q = 64 still elaborates
with the macro set to 64, and the short testbench runs at that size use it.

Refill
------

A doorbell carries a queue ID and the software tail index. The top routes it
to the owning slice, which sets that queue's tail. Each slice keeps, for each
queue in flops, the PASID, the head (next index to hand out), the tail, the
occupancy (entries fetched and not yet consumed), a stale count (see
Invalidation), and a ready and a revoked flag for each of its D entries.

The refill pick selects, round robin over the slice's queues, one that is
enabled, whose occupancy is below the slice's threshold and whose tail is
ahead of head + occupancy. It sends a refill request for index head +
occupancy with a count of min(4 - index[1:0], tail - head - occupancy,
D - occupancy), so a request never leaves its aligned group of four, and adds
the count to the occupancy. A slice sends one request per credit and holds 2
credits. The top buffers 2 requests per slice and forwards them round robin
into XTA's 4-entry refill FIFO.

XTA reads the queue's ring base and size from the descriptor context RAM
(256x64, one row per queue), issues a descriptor read for the 32-byte beat and
remembers queue, index, count and PASID in an in-order pending FIFO of 32
beats. Read data returns in request order, so the beat carries no tag. The
wanted descriptors go into an 8-entry staging FIFO, up to two a cycle, and
are looked up in the device translation cache (DTC), also up to two a cycle
(see Lookup capacity).

The DTC has 128 sets of 2 ways, 64 rows in each of two 64x256 SRAMs, and a
row holds both ways of its set. A page lives at row page[6:1] of the SRAM
that the parity of the whole page names (the XOR of page[35:0]), SRAM A for
even parity and SRAM B for odd. A lookup therefore reads one SRAM, and two
lookups read both SRAMs in one cycle when their pages differ in parity. Each
way holds 128 bits. The tag keeps page[35:6], so its lowest bit repeats the
top bit of the row.

.. list-table::
   :header-rows: 1

   * - Bits
     - DTC way field
   * - [0]
     - valid
   * - [30:1]
     - tag, page[35:6]
   * - [50:31]
     - PASID
   * - [51]
     - PASID valid
   * - [52]
     - Global
   * - [53]
     - write permission
   * - [93:54]
     - frame
   * - [127:94]
     - zero

The tag identifies the page within its set. The row gives page[6:1]
and the tag page[35:6], so page[0] is the only bit that neither holds, and
it equals the SRAM's parity XOR the parity of page[35:1], which the row and
tag give. Two pages that share the SRAM, the row and the tag are therefore
the same page. Pages P and P + 1 with P even share a row and a tag and always
lie in different SRAMs. A lookup hits a valid way whose tag, PASID and PASID
valid bit equal its own, so a Global translation cached for one PASID misses
for another.

Page bit 0 chose the SRAM at first, so software that posts 4 KB buffers at an
8 KB stride sent every lookup to one SRAM, and every even stride gave exactly
one lookup a cycle (DR18). Counted with the issue rule of *Lookup capacity*
alone, no page stride from 1 to 256 gives fewer than 1.26 lookups a cycle
with the parity.

A descriptor with the same page and PASID as the previous looked-up
descriptor reuses that result and takes no DTC cycle. This holds within a
pair issued in one cycle too, where the second takes the first one's result.
A reused hit builds its entry from the saved way. A reused miss takes a tag
and sends a translation request of its own. Reset and the cut of every
invalidation clear the saved result (see Invalidation).

A hit builds an entry that goes into the FIFO of its slice ahead of the fill
bus. A miss takes one of 128 tags from a free list, writes its context
(slice, local queue, index, page, offset, length, PASID and its valid bit)
into the two 128x64 register files and sends a translation request. When no
tag is free the lookup stage waits. A completion reads the tag's context and
builds its entry, which goes straight to the fill bus. A successful
completion with write permission also queues a DTC fill in a 4-entry queue,
which takes the page's parity when the fill is queued. A fill is a
read-modify-write of one SRAM row, starts only in a cycle in which no lookup
reads that SRAM and is dropped when the queue is full, since its entry has
already been built. The fill reads the set and writes the way that already
holds the page for that PASID, if there is one, or else the way that the
set's round-robin replacement names. A page that two tags fetched is
therefore cached once, and a lookup never hits two ways. A completion with
an error status
or without write permission fills nothing and builds an entry with its FAULT
flag set and frame 0. The tag is freed when its entry is on the bus.

A completion whose miss reused the previous descriptor's miss fills nothing
either (a bit in its tag context marks it), because the previous
descriptor's own completion fills the same page. Each fill takes a DTC cycle
from the lookups, and with two buffers a page half the completions would
otherwise write a page that the other half writes too. When the previous
completion fills nothing (an error, or a dropped fill), the page misses once
more and is translated again, which costs hit rate only.

The fill bus has two lanes, and either lane carries any entry, so two entries
can leave in one cycle when they go to different slices. Each slice takes at
most one entry per cycle. The top registers both
lanes into per-slice spine flops, and each slice puts an entry into the
2-entry write buffer of bank index[1:0]. The write goes to the bank in a cycle
that no consume uses. The entry's ready flag sets, and its revoked flag
clears, when the write reaches the SRAM, and the slice then returns a fill
credit for that bank. XTA starts with 2 credits for each of the 16 (slice,
bank) pairs.

Consume
-------

Each channel (header and payload) takes one request per cycle, and each slice
takes one request per cycle. The path has a fixed latency, so responses on a
channel leave in request order and the top merges the slices' responses
without tags.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Step
   * - 0
     - rbp
     - port register captures the request
   * - 1
     - rbp
     - slice select, round robin between channels that target one slice
   * - 2
     - rqs
     - slice input register
   * - 3
     - rqs
     - queue lookup (enable, head, PASID, ready flag), head advance, bank row
       driven
   * - 4
     - rqs
     - SRAM read, bank mux, read data register
   * - 5
     - rqs
     - check against all 8 slots, the revoked flag and the stale count,
       check register
   * - 6
     - rqs
     - record build, slice output register
   * - 7
     - rbp
     - channel return register
   * - 8
     - rbp
     - port output register, head of the response FIFO
   * - 9
     -
     - response valid at the port

The record is valid at the port 9 cycles after the request, against the
specification's limit of 10. The spare cycle covers one cycle of channel
arbitration at a slice. The spine issues a request to a channel only when
that channel's response FIFO will have room for its record.

A bank takes one access per cycle. The consume read always has it, so a
consume is never delayed inside the slice. A bank requester that has waited 4
cycles (a walker, or the oldest entry of a bank's write buffer) asks for a
bubble. The slice then raises its registered ``cons_req_hold`` for one cycle,
the spine issues nothing to that slice in the matching cycle 1, and the
requester takes its bank two cycles later, in the slot that the missing
consume would have used. When both kinds wait, the hold alternates between
them. Otherwise a walker beats a refill write. The held request is the only
bank conflict a consume can meet.

The write-buffer hold is there for a queue that receive DMA polls while it is
empty. Every EMPTY consume still reads the head entry's bank, so without the
hold the refill write for that entry could wait forever. The full write
buffer would then stop the fill bus, which is ordered, for all four slices,
and a pending invalidation would hang behind it.

Invalidation
------------

XTA takes each invalidation request into an intake FIFO of 32 entries, one
for each ATS ITag. ``inv_req_ready`` depends on the FIFO's room alone, not on
a free slot. This matters because PCIe keeps a translation completion behind
a posted invalidation that arrived before it. With all 8 slots waiting for
tag 5 and a ninth invalidation refused, the completion for tag 5 would wait
behind the ninth forever. Each entry keeps the 64 bits that the request uses
(ITag, PASID and its valid bit, Global, S and page).

The head of the FIFO is taken for processing (its intake) when one of the 8
invalidation slots is free. XTA first cuts its pipeline at the fill bus. It
stops new lookups and completions, lets every lookup past the DTC read retire
and every accepted completion put its entry on the bus (or be discarded),
empties the per-slice FIFOs onto the bus and the fill queue, and clears the
saved same-page result. A miss that is still
waiting for a free tag holds no translation, so the cut does not wait for it
and it takes its tag after the broadcast. XTA then records which of the 128
tags are outstanding in the slot's record, sends the broadcast (slot, page,
range mask, PASID, Global) on lane 0 in a cycle with lane 1 idle, and resumes.

The saved result must be cleared in the cut, not when the FIFO accepts the
request. A lookup made while the request waits in the FIFO can still hit the
old frame, because no hit check covers the range yet, and save it. A later
descriptor of the page would then reuse that frame after the broadcast, or
even after the completion, with no check at all. Cleared in the cut, the
first descriptor after the broadcast always reads the DTC, where the hit
check or, once the purge is done, a miss catches the page.

After the broadcast XTA purges the DTC. It reads only the rows that the range
can occupy (mask[6:1] + 1 rows, in both SRAMs when the range holds more than
one page, else in the SRAM of the page's parity), clears the ways in the
range and writes the rows back, in cycles
in which no lookup reads those SRAMs, with a forced step after 8 cycles of
waiting. While a slot is pending, a DTC hit in its
range counts as a miss. XTA matches by page range alone, in any PASID, in the
purge, the discard and the hit check. That is a superset of the invalidation
in the base revision, and it is what keeps the slice-only Global change safe.

A posted invalidation can pass an older translation completion on PCIe. A
completion of tag t is therefore discarded only when bit t is set in a pending
slot's record and the completion's page lies in that slot's range. The tag
stays allocated and the translation is requested again with it. Every
completion of tag t, kept or discarded, clears bit t in every slot's record. A
repeated request is made after every pending slot took its invalidation, so
its completion is discarded only if a slot taken after the request has
recorded tag t. Without the clear, the slot would keep waiting for tag t and
discard every repeated completion, and neither the translation nor the
invalidation would ever complete.

Each slice loads the slot from its ``fill_`` pins when the broadcast arrives
and uses it in the consume check from then on. The walk starts once the
entries that reached the slice before the broadcast, in its fill input
register or a write buffer, have been written to their banks. The four bank
walkers step through the rows of one queue on their banks' free cycles, wait
for each other at the end of the queue and move on together, so one PASID
lookup serves all four. A walker compares on the SRAM outputs in its read
cycle. A ready entry matches a slot, in the walk and in the consume check
alike, when the slot is valid, ((entry page ^ slot page) & ~mask) == 0, and
either the slot has no PASID (its PASID valid bit is 0) or the queue's PASID
valid bit is set and its PASID equals the slot's. An invalidation without a
PASID therefore revokes its range in every queue, also in queues that request
their translations with a PASID, because an Invalidate Request without a
PASID prefix covers every translation in its range, those requested with a
PASID included (*PCIe Base Specification*, Address Translation Services,
Invalidate Request). On a match the entry's revoked flag sets. The slot
retires, and the slice pulses ``inv_done`` for it, one cycle after the walk's
last flag update (the cycle after its last compare, whether or not that set a
flag), so every consume that read its entry before that point has been
checked against the slot.

A walker's flag update to an entry that a consume has already looked up (in
the consume's cycle 3 or 4) is carried into that consume's check, and a fill
write and a flag update to one entry in one cycle leave the flag clear,
because the walker judged the entry that the write replaces. Without the
first rule a consume could read the flag just before the update and meet the
retired slot at its check.

A record that passed its check before the slot retired may still wait in the
top at a port that is not ready. When the last ``inv_done`` of a slot
arrives, the top records for each channel how many requests it has issued to
the slices and not yet delivered at the port, counting those still inside a
slice, and releases the slot to XTA once that many have been accepted at the
ports. XTA loads the invalidation completion into the ``inv_cpl`` output
register once the top has released the slot, the purge has finished and the
slot's record is empty, and the slot is free from then on, whether or not the
completion has been transferred.

A ring entry does not record the PASID under which it was requested, and the
walk and the consume check compare each slot with the queue's PASID as it
stands. A ``QCFG`` write that changes the queue's PASID or its valid bit
therefore loads the queue's stale count with its occupancy, which counts the
entries requested under the old value and not yet consumed, those still in
flight included. They are the oldest entries of the queue, because a refill
pick in flight at the write is cancelled. While the count is not zero the
consume check reads the head entry as revoked, and every consume that takes
an entry lowers the count by one. A write that keeps the PASID and its valid
bit leaves the count alone, and ``QSTART`` clears it. To compare the PASID, a
``QCFG`` write waits for the slice's shared queue read port, which the walk
and the refill pick also use, and takes effect in the cycle the port is
granted to it. For example, a queue
holds eight ready entries of page P for PASID 0x41 and is moved to PASID 0x42.
An invalidation of P for PASID 0x41 no longer matches the queue and would
miss the eight entries, so the stale count returns them as REVOKED whether or
not such an invalidation comes.

Throughput
----------

Each slice returns one buffer per cycle when its requests spread over its
banks. The engine sustains one buffer per cycle, and two per cycle in bursts
from full rings when the two channels target different slices. Consumes alone
never limit the rate, so the sustained rate is set by the refill side.

Invalidation cuts and forced purge steps take cycles from the lookups, and
each broadcast takes a cycle of both fill lanes. The refill side must
therefore supply more than one entry per cycle on average, also when every
descriptor lies on a page of its own, so that the lost cycles are made up. A
refill side that supplies at most one entry per cycle loses them for good. The
4,096 on-chip entries only hide the loss until they are used up, which is why
the sustained rate is measured only after that (see Figures). We use these
terms.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
   * - s
     - share of descriptors that reuse the previous lookup (same page and
       PASID)
   * - m
     - share of descriptors that need a translation request
   * - n
     - mean descriptors per descriptor read beat (at most 4)
   * - Lt
     - translation latency, from ``tr_req`` transfer to ``tr_cpl`` transfer,
       in cycles
   * - Ld
     - descriptor read latency, from ``dr_req`` transfer to ``dr_rsp``
       transfer, in cycles

At one buffer per cycle the refill side must meet four conditions.

1. Lookups. The lookups must take more than one descriptor per cycle on
   average, also at s = 0, so that the cycles that cuts and forced purge
   steps take from them are made up. The DTC cycles that the lookups leave
   free serve the fills and the purge. A fill takes 2 cycles of one SRAM,
   its read and, two cycles later, its write, and fills overlap so that one
   SRAM takes a fill every 2 cycles. A purge step takes 2 consecutive cycles
   of one SRAM or both, and runs alone. A fill that finds no free cycle is
   dropped, which costs hit rate and not throughput. A purge step that has
   waited 8 cycles takes its cycles from the lookups, and so does every cut. The two lookups of a cycle must read different
   SRAMs, which the parity of each page selects, so at s = 0 the pages must
   not all have one parity. Every page stride gives pages of both parities
   (DR18), and only pages chosen with one parity miss this condition.
2. Tags. A translation holds its tag from the request until its entry is on
   the bus, that is for Lt plus a few cycles of XTA pipeline. At one buffer per
   cycle, m x (Lt + those cycles) must stay under 128, so Lt can be up to
   about 128 / m cycles.
3. Descriptor reads. One beat carries n descriptors and 32 beats can be
   outstanding, so Ld must stay under 32 n cycles, that is 128 cycles
   (128 ns) with full beats.
   Beats are full when software posts buffers in groups of four and the
   threshold is at most D - 3 (29), so that a picked queue always has room
   for four entries.
4. Queues. A queue with occupancy at the threshold T keeps T - r x L entries
   ready, where r is its consume rate and L the time from its refill pick to
   the entry's write (Ld, plus Lt for a missed entry, plus the pipeline).
   Consumes must therefore spread over at least L / T queues. With Ld = 100
   cycles and T = 29, that is at least 4 queues for hits, and proportionally
   more for queues whose entries miss.

As an example, take 2 KB buffers, two per 4 KB page, posted in page order.
Each beat of four descriptors covers two pages, so s = 0.5 and only half of
the descriptors read the DTC. Suppose one page in ten misses the DTC. Both
buffers of a missed page need a translation, so m = 0.1, and the kept fills,
one for each missed page, take at most 0.2 SRAM cycles a cycle. At one
buffer a cycle the lookups read 0.5 SRAM cycles a cycle of the 2 that the two
SRAMs offer, so about 1.3 SRAM cycles a cycle are left for cuts and purges.
A single-page invalidation purges one set in at most two cycles, and a 2 MB
range (512 pages, all 64 rows of both SRAMs) in at most 128 cycles. The 128
tags allow a translation latency of up to about 1,280 cycles, less the
pipeline. With 4 KB buffers, one per page, s = 0 and every descriptor reads
the DTC, so a lookup stage that took one descriptor a cycle would have no
headroom at all. The lookup capacity below is raised for that case.

Note that m counts every miss. A page that is looked up again while its
first translation is still outstanding misses and is translated again,
because misses are not merged, so software that posts a new page and posts
it again within the translation latency raises m above its share of new
pages.

Lookup capacity
~~~~~~~~~~~~~~~

XTA looks up as many as two descriptors a cycle, distinct pages included, and
puts each hit entry into a short FIFO for the entry's slice, ahead of the two
fill lanes. The lanes carry entries from those FIFOs and from the completion
path, never two for one slice in a cycle, so one slice's entries can wait
without stopping the lookups. The FIFOs lie before the fill bus, so an
invalidation cut empties them onto the bus ahead of the broadcast, as it does
the build stages.

The lookup runs in four stages, with every descriptor kept in its staging
entry from the unpack until it retires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
   * - L0
     - the two oldest descriptors not yet looked up issue, each reading its
       SRAM unless it reuses a result
   * - L1
     - SRAM read, tag compare for each SRAM, hit check of each descriptor
       against the pending invalidations
   * - L2
     - decision (hit, frame, Global) written back into the staging entry
   * - R
     - the two oldest decided descriptors retire in order, a hit into its
       slice's FIFO, a miss into a tag, a context write and a translation
       request

The unpack writes up to two descriptors of a beat into staging each cycle.
At that point each entry records whether its page and PASID equal those of
the descriptor written before it, which is also the descriptor looked up
before it, because writes and lookups are both in order. At L0 the first
descriptor reuses the saved result when that flag is set and no cut or reset
has come since the last lookup. The second reuses the first one's result when
its own flag is set. A descriptor that does not reuse reads the SRAM of its
page's parity, which the unpack computes and keeps in the staging entry, so
that the XOR tree is not on the issue path. When both read one SRAM, or the
SRAM of the second is blocked, only the first issues and the second waits
for the next cycle. A descriptor
issues only when a tag and a place in the translation request queue (8
entries and the ``tr_req`` register) are free for it and for every descriptor
issued and not yet retired, so a miss never waits at R for a completion. At R
a hit retires when its FIFO has room, and a miss at once, except that only
one miss retires a cycle because the tag context has one write port. A
second miss therefore waits a cycle behind the first.

Each SRAM has its own port and a lookup owns it. A fill leaves the fill
queue when it reads its set, in a cycle in which no lookup reads that SRAM.
In the next cycle the set and the way to write are registered, and in the
cycle after that the merged set is written. The write data therefore comes
from flops, because the way compare and select from the SRAM output into
its own write data missed setup at SS by 32 ps (*XTA in pass 4: edge pins on
M5 and edits at global route*). A purge step reads its rows in a cycle in
which no lookup reads the SRAMs it needs (one for a single page, both when
the range holds more than one page) and writes them in the next cycle,
because its compare on the SRAM output reaches only the valid bits of the
write data. The single-page purge takes the parity of the slot's page when
the purge of the slot starts. A write cycle blocks lookups to the SRAMs it
writes, and so does a fill or purge step that has waited 8 cycles. After a
core reset the clear writes both SRAMs, 64 rows, before any lookup.

Fills overlap, so that one SRAM takes a fill every 2 cycles. A fill
may read while the fill before it is in its middle cycle or its write
cycle, but not the SRAM that is being written in that cycle and not the set
whose merge is in progress. For example, fills of rows 3 and 9 of SRAM A
read in cycles 0 and 1 and write in cycles 2 and 3, and the next fill of
SRAM A reads in cycle 4. A purge step runs alone. It reads only when no
fill is between its read and its write, and no fill reads while a purge
step writes.

These rules close the hazards of the three-cycle fill.

* A lookup of the fill's set in the middle cycle reads the set as it was
  before the fill. It misses the page that the fill brings, which costs a
  translation, or hits a way that the fill replaces, whose translation is
  still valid, because no purge step runs between the fill's read and write.
* Another fill of the same set reads at the earliest in the cycle after the
  write and sees the merged set, so a page that two tags fetched is still
  cached once, and the round-robin way moves on once for each fill.
* A purge step never reads a set with a write still to come, and a fill
  never reads rows that a purge step is writing, so a purged way is never
  written back.
* A core reset drops every fill in progress, and the clear then writes
  every set.
* A fill that has waited 8 cycles blocks the lookups to its SRAM until its
  read and again in its write cycle, but not in the middle cycle.
* The invalidation cut waits for every fill and purge step from its read to
  its write.

Each slice's FIFO holds 2 entries and takes up to two a cycle from R. Each
cycle the lanes take up to two entries for different slices, each with a
fill credit for its (slice, bank). In a slice the completion entry goes
ahead of the FIFO head, because it holds the completion path. Across slices
the first two that have an entry ready are taken, counting from a slice that
moves on by one every cycle, so a slice with an entry ready is served within
three cycles. Lane 0 takes the first of the two. A broadcast goes on lane 0
alone, after the cut has emptied the FIFOs and the completion path.

The ordering rules hold as before.

* Invalidation cut. The cut stops L0 and completion intake. It ends when no
  issued descriptor is left unretired, the FIFOs and the completion path are
  empty, and no DTC write is in progress. Every lookup past its DTC read
  therefore puts its entry on the bus, or takes its tag, before the tags are
  recorded and the broadcast is sent. A miss never waits for a tag then,
  because its tag was reserved at L0, so the cut cannot wait for a
  completion that it holds back.
* Same-page reuse. The saved result and the pair rule only ever reuse a
  lookup made after the last cut. The cut clears the saved result's valid
  bit, and the two descriptors of a pair issue in the same cycle, so the
  first descriptor after a cut always reads the DTC.
* Hit check. Every descriptor, reused or not, is checked against the pending
  invalidations at L1 on its own page, and the saved result keeps the
  decision after that check.
* Fill queue. Fills are held during the cut and the queue is emptied with
  the broadcast, as before.
* DTC ports. Each SRAM takes one access a cycle: lookups of one cycle read
  different SRAMs, and a fill or purge reads only an SRAM that no lookup
  reads in that cycle and writes only an SRAM that no lookup reads in the
  write cycle. A fill writes two cycles after its read and a purge step one
  cycle after.

With every page distinct (s = 0), the second descriptor of a pair waits when
both pages have the same parity, so with random pages L0 takes about 1.5
descriptors a cycle, and 2 with pages posted in address order or 2 apart. With
two buffers a page (s = 0.5) a pair of one page takes one DTC read and issues
in one cycle. The second unpack, issue, probe and retire ports, the staging
results, the per-slice FIFOs and the larger request queue take 1,794 flops and
about 13,900 logic cells more than the one-wide lookup at synthesis (50,678
logic cells and 7,241 um2 for XTA, against 36,814 and 5,452 um2), so XTA's
outline grows with them. FIFOs of 4 entries a slice were tried too, and their
cost and gain are recorded in *Sustained throughput of the workload run*. The
page parity in staging and the fill's two register stages take 400 flops and
1,614 logic cells more (52,292 logic cells and 7,421 um2 for XTA at
synthesis).

The workload run checks these conditions with misses and an invalidation in
flight and reports the figures below.

Figures
-------

The testbench's workload run prints three figures, which the top's sign-off
limits bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Limit
   * - ``sustained_buffers_per_cycle``
     - OK records delivered on both channels, divided by the cycles from the
       phase's first to its last delivery, inclusive. The phase starts only
       after the entries that the on-chip rings held at its start (up to
       4,096) have been used up, so that every record counted was refilled
       during the phase.
     - at least 1.0
   * - ``burst_buffers_per_cycle``
     - OK records delivered on both channels from full rings, divided by the
       cycles from the phase's first to its last delivery, inclusive
     - at least 2.0
   * - ``consume_latency_cycles``
     - the largest port-to-port latency, from the request transfer to the
       first cycle its record is valid at the response port, of any consume
       without a bank conflict (no ``cons_req_hold`` on it or on an earlier
       request of its channel) and without response backpressure (its record
       reached the head of the response FIFO on arrival). A request that
       waits one cycle for the other channel's request to the same slice
       counts, so the worst case is the 9-cycle pipeline plus that cycle.
     - at most 10

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Domain
     - Functional
     - Scan shift
     - Setup and hold uncertainty
   * - ``core_clk``
     - every datapath, queue state, slots, XTA
     - 1.0 ns
     - 10 ns
     - 30 ps and 8 ps
   * - ``ring_clk``
     - register ring nodes
     - 4.0 ns, asynchronous to core
     - 10 ns
     - 120 ps and 8 ps

The core clock is the Gen6 x16 rate over the host's 1024-bit datapath. The
sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are held at 1 by case analysis and both clocks run at 100 MHz on
their own ports. Chains never mix the two domains, so no lockup latches are
needed. Every register group with a common load enable has a clock gate
(``rbp_clock_gate``, ICGx1 with SE tied to ``scan_en``).

The resets ``core_rst_n`` and ``ring_rst_n`` are active low, asserted
asynchronously and released through a two-stage ``rbp_reset_sync`` in the
top, one for each domain. Every other flop has a synchronous reset or none,
because ASAP7 has no scan flop with an asynchronous reset. The partitions get
the synchronized resets on pins of the same names. With ``scan_mode`` at 1
the synchronizers pass the reset straight through, so the tester controls
it.

The units that drive a port ready or valid take the synchronized reset
itself, so that they are 0 from the first clock edge of a reset. The units
behind them take it through one more register stage of their own (two in a
slice, which registers its pin first), so that no single reset net reaches
every flop of a level. They enter and leave reset a cycle or two later than
the ports. The ports cannot see the difference, because everything those
units move in the first cycles of a reset is cleared a cycle later, and no
port takes a transfer after it until XTA's DTC clear has ended, which runs
in one of the later units.

The register ring crosses into the core domain in each node through a
four-phase request and acknowledge handshake on ``rbp_sync``, with the request
fields held stable while the request is high. Every handshake crossing returns
to idle on either side's reset, and the far side discards a half-done
transfer.

Reset of one domain
-------------------

A reset of one domain leaves the other domain running, and no port takes a
transfer while the logic behind it is in reset.

A core reset clears all queue state, ready and revoked flags, slots, tags,
FIFOs, credits, registers and transfers in flight. Every queue, refill and
translation is disabled afterwards. The SRAMs keep their contents through a
reset and start with random contents at power-up, so the descriptor contexts
survive a core reset and the DTC would too. After every core reset XTA
therefore writes all 64 DTC sets invalid, one set a cycle in both SRAMs
(``XTA_STATUS`` shows the clear as busy). Every core-domain ready is 0 while
the core reset is asserted and until that clear ends. XTA holds its own
readies low until then and raises ``inv_req_ready`` as the clear ends, with
its intake FIFO empty. The top takes that first ``inv_req_ready`` after reset
as the end of the clear and only then raises its own readies, so it needs no
other signal from XTA. A port takes a transfer in the first cycle in which
its ready is 1.

Invalidations pending at a core reset, in the intake FIFO or in slots, are
dropped without a completion, as a function-level reset does. The engine
cannot tell a response to an old request from one to a new request, because
descriptor beats carry no tag and tags are given out again after the reset.
An old beat would be taken as the first new queue's descriptors, and an old
completion would give its frame to the new user of its tag. The host
interface must therefore discard every response to a request made before a
core reset and present none afterwards, as *Integration notes* (Host
interface) requires. Consume requests in flight at a core reset get no
response.

A ring access to a core-domain register during a core reset completes at
once with status 1 (core domain in reset), so the ring never stalls. A write
is then not performed, and the response carries the request's own data word.

A ring reset clears the ring nodes only. ``rr_in_ready`` is 0 while it lasts,
and the packets on the ring are lost. The top's node runs its core side on
``ring_clk`` and the ring reset, so after the release it has to re-arm
through its two handshake synchronizers, and the input port keeps
``rr_in_ready`` at 0 until the node reports itself armed. Counted from the
first rising edge of ``ring_clk`` at which ``ring_rst_n`` is high, that takes
two edges in the reset synchronizer, five for the re-arm and one for the
ready's flop, so a request taken at the first ready is answered normally.
The status synchronizer behind ``RBP_STATUS`` restarts with the ring reset
too and has settled by then. The core domain keeps running and its registers
keep their values. A register write whose handshake had reached the
core side before the ring reset may have taken effect, so software reads the
register back before it relies on it.

Floorplan
---------

The top outline is rectangular, about 250 x 470 um (about 118,000 um2). XTA
spans the north end (about 240 x 62 um). Below it a 12 um spine runs north to
south, with ``u_rqs0`` and ``u_rqs2`` to its west and ``u_rqs1`` and
``u_rqs3`` to its east, two slices stacked on each side. The spine counts as a
channel between partitions, so it keeps to the 12 um limit, and the other
channels are 10 um. The stack comes to 62 + 10 + 190 + 10 + 190 = 462 um of
height and 114 + 12 + 114 = 240 um of width, which leaves a strip along the
south edge for the consume port logic.

The host ports sit on the north edge, mostly on XTA's own north edge, with the
doorbell over the spine's end. The consume ports sit on the south edge at the
spine, the ring ports on the west edge at the channel between ``u_rqs0`` and
``u_rqs2``, and the scan ports on the east edge. The top's own cells (about
1,500 um2) fit in the spine, the channels and the south strip.

About 780 wires cross the cut between the slice rows: the fill, refill and
doorbell buses and fill credits of the two south slices (about 460), the
consume requests, holds and responses of the two north slices (about 280),
and the ``inv_done`` and ring links. They run on M7 over the inner halves of
the slices, which leave M7 free, and drop to the slice pins in the spine.
The inner halves and the spine give about 126 um, or about 1,950 M7 tracks,
so the buses take about 40% of them. Repeaters sit in the spine and the
channels about 200 um apart. The longest boundary wire, XTA to the south
slices, is about 400 um, or about 145 ps buffered on M7, so no boundary path
needs a pipeline stage for distance alone.

A slice is about 114 x 190 um, taller than wide, with all pins on its east
edge on M4 and M6. The west slices are placed R0 and the east slices MY, so
their pins always face the spine. In the slice's own frame, banks 0 and 2
(16.7 x 84 um each) sit flush with the west edge (MY, pins east), and banks 1
and 3 sit 24 um further east (R0, pins west). Each pair is flush with the
north and south edges, which leaves a 22 um gap between the bank rows
(84 + 22 + 84 = 190). The 24 um bank channel between the columns holds the
bank wrappers and write buffers, the read data registers and bank mux, the
slot registers, the consume check and the four walkers. The gap joins the
channel to the queue logic region (about 57 um wide) along the pin edge, which
holds the queue state, refill pick, consume front end, ring node and record
build. Signals between the channel and the logic region also cross banks 1
and 3 on M5 and M6. A slice has about 450 signal pins, so the 190 um edge
gives each pin about 0.8 um on each of its two layers.

XTA's macros sit along its south edge at its west and east ends with their
pins facing its centre. Its logic lies between the host pins and the spine.

Partitions route on M1 to M6. The top routes on M1 to M7, and M8 and M9
carry power. The top reserves a third of the M6 tracks over each partition,
as horizontal bands in which the partition neither routes nor places straps,
for the spine buses that cross (the ring, doorbell and test nets). Partition
grids have M1 and M2 rails and M5 and M6 straps, with M6 supply pins. The top
grid has M7 straps down to the partitions' M6 pins and an M8 and M9 mesh. We
assume the package feeds that mesh from bumps on a regular grid over the die:
each rail has a bump every 43.2 um in both directions, on a 16 um pad over
one of its own M9 straps, and the VSS grid is offset from the VDD grid by
half a pitch in both directions. That gives 84 bumps for VDD and 72 for VSS
on the 282 x 523 um top, each fed at eleven points along its strap, and the
top's sign-off configuration lists them (``scripts/bump_sources.py`` writes
the list from the top's DEF). A real package will differ, so the top's IR-drop figure is
an estimate until the bump map is known.

Clocking
--------

The core clock enters at the north edge and runs down the spine as a trunk
with a double-width, double-spacing rule. Each partition has its own tree
from a clock pin on its spine edge, and the top balances its own spine
registers to the partitions' measured insertion delay. The ring clock enters
at the west edge and is balanced the same way at a 4.0 ns period.

In each slice the bank clock pins are tapped ahead of the registers that
drive the banks, by about 60 ps at SS. The banks require 50 ps of hold (55 ps
with the 10% derate of a typical-only view), which the clock-to-output of a
flop clocked at the same time cannot meet, so without the early tap each bank
input would need a hold buffer. The early clock costs the paths into a bank
60 ps of setup and gives the paths out of a bank the same 60 ps back. At FF
the early tap shrinks to about 33 ps, which leaves about 25 ps of hold slack
at the bank inputs after the launching flop's clock-to-output.

The first clock trees showed that a fixed tap does not work. A bank's address
comes from registers on the ungated tree, while its write data comes from
registers behind clock gates, which the tree builder clocks 200 to 300 ps
earlier. The flow therefore takes each SRAM clock pin (in the slice and in
XTA) off the tree before it is built, gives it a buffer of its own at the
pin, and feeds that buffer from one of the ungated nets between the address
register's leaf and the clock root. It tries them from the latest and keeps
the first that leaves 20 ps of hold at every input and setup at every pin of
the SRAM, at SS and FF together, or else the net with the best of the two
margins. Hold repair covers what remains.

Leaf clock gates in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances clock gates against free registers only coarsely.
With the 217 gates of the slice as sinks of one tree, the core registers'
arrivals spread from 303 to 434 ps at SS, and the hold repair, the port skew
and the clock pin slew all paid for it. The slice's clock is therefore built
so that every register sits on a leaf of the same shape, and the tree builder
only has to balance the leaves.

A leaf holds at most 20 registers within a 30 x 30 um box. Each clock gate's
registers are cut into such groups along the longer side of their box, and
every group gets a copy of its gate (an ICGx1 with the original's enable and
test enable) which drives a ``BUFx12f_ASAP7_75t_L`` leaf buffer. The ICGx1
alone is too weak for a leaf: at SS it takes 152 ps with 286 ps of slew into
20 fF. Registers without a gate get a first-stage buffer in place of the
copy, chosen so that its delay matches the copy's at the measured clock slew
at SS and FF (a ``BUFx2_ASAP7_75t_R`` in the current build, within 3 ps). The
pair sits at the centre of its registers, no more than 3 um apart, and stays
fixed after legalization. The slot gates stop at 18 registers, so each slot
leaf can take a Global flop of the ECO revision without a new leaf.

The tree builder then runs once from the ``core_clk`` pin with the gate
copies as its only sinks, in clusters of 5 within 30 um, and builds the ring
clock's tree in the same run. The first stages join the tree afterwards, each
on the net of the gate copy nearest to it, since the tree builder takes no
buffer input as a sink. A trunk with four taps was tried and brought the
taps' means no closer than 25 ps, so none is built. Each bank's clock stub has
a driver of its own beside the tapped net's driver, and the tree stage stops
when a gate copy sits more than 3 um from its leaf buffer or a register clock
pin is left on an unbuffered net. Scan chains keep their 20 ps bands of clock
arrival, because leaves still differ by up to 55 ps at SS.

At global route the slice's core registers arrive between 299 and 367 ps at
SS, every port register lies within 21 ps of the mean, and the clock pin slew
is 33 ps at TT. The derivation and the figures before and after are in the
run record *Slice clock structure with leaf clock gates*. The bank clocks now lead the
registers' mean by up to 80 ps at SS, 20 ps more than the budget of the paths
into the banks allows, which is open.

Budgets
-------

The floorplan was first drawn to these budgets. The first synthesis found
more cell area than they allow (see First synthesis), so both outlines are set
again from the measured area at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - rqs
     - xta
     - rbp
   * - Standard-cell area, after repair
     - 5,000 um2
     - 3,600 um2
     - 1,500 um2
   * - Macro area
     - 5,618 um2
     - 4,376 um2
     -
   * - Utilization (cells, taps and macros over the core)
     - 50%
     - 54%
     -
   * - Core area
     - about 21,600 um2
     - about 14,800 um2
     - about 118,000 um2 die
   * - Static IR drop share, of 3% per rail
     - 1.0%
     - 1.0%
     - 2.0%

The macro areas follow from the LEF outlines. A 256x128 bank is 16.72 x
84.0 um (1,404 um2, four in a slice), and XTA holds one 256x64 (702 um2), two
128x64 register files (281 um2 each) and two 64x256 (1,556 um2 each). With
the budgeted cell area the slice's utilization is (5,000 + 5,618) / 21,660,
or 49% before taps, and XTA's is (3,600 + 4,376) / 14,880, or 54%.

A slice at Q = 32 needs about 7,000 flops.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Derivation
   * - Queue state
     - 2,112
     - 32 queues x (head 16, tail 16, occupancy 6, stale count 6, PASID 21,
       enable 1)
   * - Ready and revoked flags
     - 2,048
     - 32 queues x 32 entries x 2
   * - Bank write buffers
     - 1,096
     - 4 banks x 2 entries x (128 data, 8 row, 1 valid)
   * - Slot registers
     - 752
     - 8 slots x (page 36, mask 36, PASID 21, valid 1)
   * - Walk state
     - about 150
     - start points, write-buffer countdowns, walkers, queue PASID
   * - Consume pipeline
     - about 370
     - cycles 2 to 6
   * - Fill input register
     - 151
     - valid, broadcast flag, queue 5, index 16, data 128
   * - Ring node and register interface
     - about 240
     - two ring links, held packet, handshake, response
   * - Refill pick, doorbell, ``SLICE_CTRL``, hold, ``inv_done``
     - about 110
     -

The occupancy and the stale count take 6 bits because they run from 0 to
D = 32. At Q = 64 the queue state is 4,096 flops (64 queues with 5-bit counts)
and the total about 9,000. At 0.3645 um2 a scan flop (SDFHx1), 7,000 flops
take about 2,550 um2. The write buffers hold 2 entries because each further
entry across the four banks costs 548 flops. In XTA the intake FIFO's 32
entries of 64 bits take 2,048 flops, or about 750 um2, on top of the 5,000
flops first estimated for XTA.

First synthesis
~~~~~~~~~~~~~~~

The first synthesis ran every level at the SS corner with scan-capable flops
and the RTL's clock gates kept, at Q = 32 and at Q = 64. Logic cells are the
standard cells less buffers and ties, the cell area counts standard cells
only, and the top counts only its own cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Q
     - Logic cells
     - Estimate
     - Flops
     - Cell area
   * - rqs
     - 32
     - 37,586
     - 20,000
     - 7,084
     - 5,229 um2
   * - rqs
     - 64
     - 47,544
     - 20,000
     - 8,995
     - 6,705 um2
   * - xta
     - 32
     - 36,799
     - 19,000
     - 9,328
     - 5,350 um2
   * - xta
     - 64
     - 37,026
     - 19,000
     - 9,384
     - 5,390 um2
   * - rbp
     - 32
     - 13,600
     - 10,000
     - 4,133
     - 2,069 um2
   * - rbp
     - 64
     - 13,419
     - 10,000
     - 4,155
     - 2,057 um2

Q = 32 is the nearer of the two to 20,000 cells a slice, so it was chosen.
Both partition levels still exceed the requirements' estimates by far, the
slice by 88% at Q = 32 and XTA by 94%, and the top's own logic exceeds its
estimate by 36%. The slice's 7,084 flops are close to the 7,000 derived
above, so the excess is in logic rather than in state. The synthesized cell
area, before any repair, already exceeds the budget at every level. It would
put the slice at (5,229 + 5,618) / 21,660, or 50.1% before taps, and XTA at
(5,350 + 4,376) / 14,880, or 65%. To hold 54%, XTA needs about 18,000 um2 of
core before taps and repair, so its outline grows at RTL freeze, and the top
outline with it. The synthesis size check below still uses the estimates.

Stage budgets
~~~~~~~~~~~~~

At SS, 0.63 V, 100 C a scan flop's clock-to-output is 85 to 100 ps and its
setup 32 to 37 ps, and sign-off derates every cell and net by 5% (10% on a
macro with only a typical view). We budget with the slowest flop. Inside a
partition the two clock paths of a stage share all but their last levels,
which leaves a few ps of clock OCV. Across partitions the two trees share only
the root, about 40 ps of OCV.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Inside a partition
     - Across partitions
     - Into a bank
   * - Period
     - 1,000
     - 1,000
     - 1,000
   * - Setup uncertainty
     - -30
     - -30
     - -30
   * - Capture setup
     - -37
     - -37
     - -55
   * - Clock OCV
     - -5
     - -40
     - -5
   * - Early bank clock
     -
     -
     - -60
   * - Left for the derated path
     - 928
     - 893
     - 850
   * - Divided by 1.05, less 100 ps clock-to-output
     - 784
     - 750
     - 709

We therefore design to about 780 ps of logic and wire a stage inside a
partition, 750 ps across partitions and 705 ps into a bank. On the read side
the bank's 218 ps access (240 ps with its 10% derate) starts 60 ps early, so
(1,000 - 30 - 37 - 5 + 60 - 240) / 1.05 leaves about 710 ps for the bank mux
and wire into the read data register. Every figure that rests on the SRAM's
typical-only view is an estimate.

SRAM budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Power for IR
   * - fakeram_256x128
     - ring entry bank
     - 4 a slice
     - 3.0 mW
   * - fakeram7_64x256
     - DTC, two ways each
     - 2
     - 3.0 mW
   * - fakeram_256x64
     - descriptor context
     - 1
     - 1.5 mW
   * - fakeregfile_128x64
     - tag context, low and high half
     - 2
     - 1.5 mW

Each SRAM samples address, enables and write data at the rising edge of cycle
t, and its read data is valid during cycle t + 1. A read and a write of the
same row in one cycle return undefined data, which never happens because each
bank is single-port and the register files are never read and written at one
row in one cycle.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

The specification's port limits give the delay outside the engine, counted
from the mean clock arrival at the port registers. What is left inside the
engine follows from the same terms as the stage budgets.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside, input to first flop
     - Inside, flop to output
   * - Host (``db_``, ``dr_``, ``tr_``, ``inv_``)
     - 400 ps
     - (1,000 - 400 - 30 - 37) / 1.05 = 507 ps
     - (1,000 - 400 - 30) / 1.05 - 100 = 443 ps
   * - Consume (``cons_``)
     - 500 ps
     - (1,000 - 500 - 30 - 37) / 1.05 = 412 ps
     - (1,000 - 500 - 30) / 1.05 - 100 = 348 ps
   * - Register ring (``rr_``, ``ring_clk``)
     - 1.8 ns
     - (4,000 - 1,800 - 120 - 37) / 1.05 = 1,946 ps
     - (4,000 - 1,800 - 120) / 1.05 - 100 = 1,881 ps

The host ports connect straight through the top to XTA's pins on the north
edge, so XTA's own SDC uses 450 ps on its host pins and leaves about 50 ps
for the top's port buffers and the short wire to the die edge. The consume
and doorbell port registers and the top ring node are the top's own.

Port budgets of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition input is registered close to its pin and every output comes
from a flop, so each boundary path is flop, pin, top wire, pin, flop. We give
each partition 200 ps of the period at each of its boundary pins and the top
the rest.

* On the launching side that is 200 / 1.05 - 100 = 90 ps of wire and buffers
  beyond the clock-to-output, which is enough for a flop placed near its pin.
* On the capturing side it is (200 - 37) / 1.05 = 155 ps from the pin to the
  flop.
* The top keeps 1,000 - 200 - 200 - 30 - 40 = 530 ps of the flat path, or
  505 ps after the derate, against about 145 ps for the longest boundary
  wire.

The three shares come to 90 + 155 + 505 = 750 ps, the budget across
partitions derived in the stage budgets, so a flat timing run of the whole
engine meets the same paths. The partitions' SDC therefore sets an input and
an output delay of 770 ps on every core-domain boundary pin, 2.88 ns on the
ring-domain pins (1 ns kept inside of the 4 ns period), 370 ps on the core
reset pin (600 ps inside for its register stages), 500 ps on XTA's host pins
and 4.0 ns in scan shift.

The slice's slot registers load straight from the ``fill_`` pins, so those
pins carry the slot decode and the wire across the bank channel. The top
drives them from spine flops of their own slice, placed in the spine beside
it, so the farthest ``fill_`` pin is at most 190 + 12 = 202 um away, about
73 ps buffered. The pins therefore see 40 + 1.05 x (100 + 73) = 222 ps, which
we round to 230 ps. That leaves the slice (1,000 - 30 - 230 - 37) / 1.05 =
670 ps of logic and wire. Together with the top's 73 ps that is 743 of the
750 ps across partitions. The top's flow does not yet hold its ``fill_``
arrival to 230 ps. Placement at Q = 32 measured up to 335 ps at the south
slices, whose spine flops sat 150 um away, and this stays open.

XTA's host-port readies (``dr_req_ready``, ``tr_req_ready``,
``inv_cpl_ready``) are used in logic without a register, because a
valid/ready port can only run at full rate that way. They are the exceptions
to the rule that every input is registered at its pin.

IR drop
~~~~~~~

The specification allows 3% static drop per rail, or 21 mV at the typical
0.7 V supply. The top's grid and a partition's grid drop in series, so we
share the limit out. The top's grid (bumps to the partitions' M6 pins) takes
2.0% (14 mV), and each partition's grid (M6 pins to the M1 rails) takes 1.0%
(7 mV). Each level is signed off against its own share, with the macro powers
listed above added to each macro instance.

Synthesis checks
----------------

The setup file fails a run if elaboration leaves any module unresolved, SRAM
abstracts aside, or removes one as unused. Both leave a design that looks
smaller and cleaner than it is. An unresolved module becomes an empty black
box (*Elaboration and Linking*, section 2), and Yosys removes a module that
the top does not reach through its instances, saying only "Removing unused
module" in its hierarchy step (*Yosys: design empty after synthesis*,
section 3.1). The file therefore searches the log for both messages.

The file also fails a run if any level synthesizes to under half its cell
estimate in the Levels table, that is under 10,000 cells for a slice, 9,500
for XTA and 5,000 for the top's own logic. A count is the check that catches
a block swallowed whole (*Elaboration and Linking*, section 5), and a plain
``stat`` only warns on an empty design and still exits with 0, so the check
must fail the run itself (*Yosys: design empty after synthesis*, section 3.3).

Protocol models
---------------

The ordering between refill, consume, invalidation and translation
completions is checked in two Murphi models, which ``make model`` runs
outside CI. The message-level model holds the messages and unit steps from a
refill to ``inv_cpl``, with the fill bus, the build stages, the intake FIFO
and the host's reordering of a posted invalidation ahead of older
completions. The pipeline model follows the slice cycle by cycle, with its
tables and only the stalls and bypasses stated here (the consume priority,
the hold, the write-buffer drain before a walk). Both check that no revoked
translation is handed out after its completion, that records keep their
order, and that nothing deadlocks. Their sizes, their runs and what each
leaves out are recorded in *Invalidation protocol models*.

Writing the models settled four rules given above: the saved same-page result
is cleared in the cut, the walk also waits for the entry in the fill input
register, the top's release count includes requests still inside a slice,
and a discarded completion keeps its tag. Each counterexample is a directed
case of the testbench. Neither model holds the two-wide lookup or the
per-slice FIFOs of the raised lookup capacity yet.

Global invalidate
-----------------

The base revision ignores an invalidation's Global bit in the slices,
although the broadcast already carries it on ``fill_inv_global``. A later
functional ECO, which awaits the platform customer's approval of shared
global mappings, records the bit in each slot. With the new enable bit
(``SLICE_CTRL[9]``) set, a slot then also matches entries in its page range
whose stored Global flag is set, in any PASID, in both the consume check and
the walk. Both revisions ship.

The ECO touches the slice only. It adds eight slot Global flops and the
enable flop, nine in all, and about 100 gates. Macros, pins and the clock tree
stay frozen, at most 300 instances are added or moved, and the new flops join
existing clock leaves and scan chains. The frozen design's RTL and scripts
stay as they are. The RTL and test changes are a patch that the Makefile
applies to a copy, the ECO itself is a script on the frozen database, and the
ECO revision has its own sign-off configuration with the same limits and a
``[frozen]`` table, and is proved equivalent to the patched RTL.

The base revision is laid out for this change.

* XTA already matches by page range in any PASID in its purge, discard and
  hit check, and each DTC way keeps the Global bit, so entries built from hits
  carry it too. XTA needs no change.
* The slot registers load straight from the slice's ``fill_`` pins, so the
  new slot flops need no input register, and ``fill_inv_global`` is already a
  pin.
* Each walker compares on the SRAM outputs, where the entry's Global bit
  already is, and the consume check's read data register keeps the bit
  because the record carries it.
* ``SLICE_CTRL[9]`` is reserved (reads 0, writes ignored) and is written
  through the existing ring crossing.
* The bank channel keeps its placement density below 70% near the slots and
  compare sites, and the slot and ``SLICE_CTRL`` clock leaves keep slew
  margin for the new flops.

Match in the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot gains a Global flag. When a broadcast loads slot k, the flag takes
``fill_inv_global`` AND the slice's Global enable (``SLICE_CTRL[9]``) as they
stand in that cycle, in the same gated load as the slot's page, mask and
PASID. The flag then stays as it is until the slot retires. A ready entry
matches slot k when the slot is valid, ((entry page ^ slot page) & ~mask) == 0,
and either

* the slot's PASID matches the queue's, as in the base revision, or
* the slot's Global flag and the entry's Global flag (entry bit 120) are both
  set, whatever the queue's PASID and PASID valid bit are.

All five compare sites use this match: the consume check in cycle 5 on the
read data register, and each bank walker on its SRAM output in the read
cycle. A matched entry is handled as in the base revision, so the walk sets
its revoked flag and a consume of it returns REVOKED. The walk order, the
retire, ``inv_done``, the top's release and XTA's completion are unchanged.
With the enable at 0 every slot's Global flag is 0, and the ECO revision
then behaves as the base revision at every port and register. The enable bit
itself is the one difference that software can see, since it reads back as
written in the ECO revision and as 0 in the base revision.

For example, queue 3 holds PASID 5 and queue 7 PASID 9, both valid, and each
has a ready entry of page 0x01234, with the Global flag set only in queue 7's
entry. An invalidation of page 0x01234 for PASID 5 with Global set and S = 0
arrives. With the enable at 1 when the slot is loaded, both entries are
revoked, queue 3's by its PASID and queue 7's by its Global flag. With the
enable at 0, only queue 3's entry is revoked. A queue 7 entry of that page
without the Global flag is never matched by this invalidation.

Changing the Global enable
~~~~~~~~~~~~~~~~~~~~~~~~~~

The enable is sampled once for each slot, when the broadcast loads it, so a
slot's match never changes during its life. A write that changes
``SLICE_CTRL[9]`` acts in the core-domain cycle of the write, like every
register write, so a slot loaded in that cycle takes the old value and slots
loaded in later cycles take the new one. Slots already pending keep the flag
that they were loaded with until they retire, and the walk in progress
compares each slot with its own flag, whether the enable is set or cleared
meanwhile. Two pending slots may therefore differ in their flags.

This is the simplest rule under which a completion keeps its meaning. A slot
loaded with the flag set revokes every ready Global entry of its range in the
slice, in any PASID, before its ``inv_done``, because both the walk and the
consume check apply the Global term from the slot's load to its retire. A
slot loaded with the flag clear is handled exactly as in the base revision.
Had the compare sites used the enable directly, a write that set it during a
walk would have covered only the rows walked after the write, and the
completion could not tell which rows those were.

Each slice has its own enable. An invalidation covers Global entries of other
PASIDs in all four slices only if the enable was set in all four when its
broadcast arrived. Software therefore sets the enable in every slice before
it enables translation. An invalidation accepted before the last of the four
writes of a later change may be handled with the old or the new setting in
each slice. *Integration notes* (Revisions) give the sequence.

A core reset clears the enable with the rest of ``SLICE_CTRL`` and drops
every slot, so after the reset the enable is 0 until software writes it.
The slot Global flags have no reset of their own, like the slot's page and
PASID, because a slot is only read while it is valid.

Size of the change
~~~~~~~~~~~~~~~~~~

The revision's RTL is a patch in ``eco/``, which ``make eco-rtl`` applies to
a copy of ``rtl/``. By construction it needs nine
flops, one AND2 ahead of the slot Global flops, one AND-OR gate for each slot
at each of the five compare sites (40 in all) and a few gates for the enable's
write and read back, or about 55 cells. A full synthesis of the patched slice
(``make synth-rqs-eco``) gives 7,154 flops against the frozen slice's 7,145,
and 35,955 logic cells against 36,174. The logic count moves by more than the
change itself, and downwards, because the mapper restructures the page
compares as a whole. That count therefore says nothing about the ECO round,
which adds the new gates to the frozen database and leaves the existing
compares as they are.

Known limitations
-----------------

The descriptor read response carries no error status, so a failed descriptor
read cannot be reported. The host interface must still return one beat for
each request.

The engine gives no count of a queue's refills in flight. A queue that is
disabled still receives the entries already requested for it, so software
that restarts a queue with ``QSTART`` must first wait for those refills to
return.

A buffer must lie within one 4 KB page, because the engine translates only
the page of the buffer's IOVA.

References
----------

.. list-table::
   :header-rows: 1

   * - Title
     - Sections cited
   * - *Elaboration and Linking* (Part II, Module 21, Chapter 21.5)
     - 2 (The black box), 5 (Then verify what you got)
   * - *PCIe Base Specification*
     - Address Translation Services, Invalidate Request
   * - *Yosys: design empty after synthesis* (published in Chinese as "Yosys
       综合后设计为空:模块被优化清理的根因与 stat、assert 两种判空语义")
     - 3.1 (reachability removes a module), 3.3 (soft warning and hard error)
