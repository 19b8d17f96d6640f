RBP engine interface
====================

This document gives what is seen at the engine's ports, at the partitions'
pins and in the registers. Widths that depend on the size parameter are
given by name. The engine is built with Q = 32, which makes ``QID_WIDTH`` 7,
``LQ_WIDTH`` 5 and ``DIDX_WIDTH`` 5, with 128 queues of 32 on-chip entries
each. Queue ID fields in the data formats keep 8 bits and carry the queue ID
zero-extended. Reserved bits are ignored on every input and are 0 on every
output, except in a ring packet that a node passes on, which keeps its header
bits [23:12] as they came and, if it is a request, changes only its hop. The
field positions are the localparams of ``rtl/common/rbp_pkg.sv``.

Handshakes
----------

The engine's ports use valid and ready. A transfer happens in a cycle in which
both are 1. Once a sender raises valid it keeps valid and data stable until
the transfer, and the engine expects the same of the ports it receives on.
Every ready that the engine drives comes from a flop. The only exception to
the stable-valid rule is a reset of the sender's domain, which withdraws
valid without a transfer. The host side must also withdraw, at a core reset, every
response to a request made before it, and never present one afterwards (see
*Integration notes*, Host interface).

Between partitions two kinds of link are used.

* A credit link (refill, fill, register ring) carries ``_valid`` and its fields
  from flops for one cycle per item. The receiver returns a one-cycle
  ``_credit`` pulse from a flop each time it frees a buffer entry. The sender
  starts with as many credits as the receiver has entries and never sends
  without one. Both ends are in one domain and return to their reset counts
  on that domain's reset.
* A fixed-latency link (doorbell, consume request and response, ``inv_done``,
  ``inv_release``) carries valid and fields with no flow control, and the
  receiver takes every item.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - north
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - west
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - east
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - both
     - east
   * - ``db_valid``, ``db_data`` / ``db_ready``
     - in / out
     - 1, 32 / 1
     - core
     - north
   * - ``dr_req_valid``, ``dr_req_data`` / ``dr_req_ready``
     - out / in
     - 1, 96 / 1
     - core
     - north
   * - ``dr_rsp_valid``, ``dr_rsp_data`` / ``dr_rsp_ready``
     - in / out
     - 1, 256 / 1
     - core
     - north
   * - ``tr_req_valid``, ``tr_req_data`` / ``tr_req_ready``
     - out / in
     - 1, 128 / 1
     - core
     - north
   * - ``tr_cpl_valid``, ``tr_cpl_data`` / ``tr_cpl_ready``
     - in / out
     - 1, 128 / 1
     - core
     - north
   * - ``inv_req_valid``, ``inv_req_data`` / ``inv_req_ready``
     - in / out
     - 1, 128 / 1
     - core
     - north
   * - ``inv_cpl_valid``, ``inv_cpl_data`` / ``inv_cpl_ready``
     - out / in
     - 1, 64 / 1
     - core
     - north
   * - ``cons_hdr_req_valid``, ``cons_hdr_req_qid`` / ``cons_hdr_req_ready``
     - in / out
     - 1, ``QID_WIDTH`` / 1
     - core
     - south
   * - ``cons_hdr_rsp_valid``, ``cons_hdr_rsp_data`` / ``cons_hdr_rsp_ready``
     - out / in
     - 1, 128 / 1
     - core
     - south
   * - ``cons_pay_req_valid``, ``cons_pay_req_qid`` / ``cons_pay_req_ready``
     - in / out
     - 1, ``QID_WIDTH`` / 1
     - core
     - south
   * - ``cons_pay_rsp_valid``, ``cons_pay_rsp_data`` / ``cons_pay_rsp_ready``
     - out / in
     - 1, 128 / 1
     - core
     - south
   * - ``rr_in_valid``, ``rr_in_data`` / ``rr_in_ready``
     - in / out
     - 1, 32 / 1
     - ring
     - west
   * - ``rr_out_valid``, ``rr_out_data`` / ``rr_out_ready``
     - out / in
     - 1, 32 / 1
     - ring
     - west

Every core-domain valid and ready at the ports is 0 from the second rising
edge of ``core_clk`` at which ``core_rst_n`` is low, and stays 0 while the
reset is held. The first edge sets the top's reset synchronizer, and the
second clears the port flops, which take the synchronized reset without a
further stage in the top and in XTA alike. Before the second edge the outputs
can have any value, as at power-up. The synchronizer asserts without waiting
for a clock, so a reset asserted during operation usually clears the ports at
the first edge already, but only the second is guaranteed. ``rr_in_ready`` and
``rr_out_valid`` follow the same rule with ``ring_clk`` and ``ring_rst_n``.

After the core reset every core-domain ready stays 0 until XTA's DTC clear
has ended. XTA drives ``dr_rsp_ready``, ``tr_cpl_ready`` and
``inv_req_ready`` itself and holds them at 0 until then. The top learns that
the clear has ended from the first cycle in which ``inv_req_ready`` is 1
after the reset, and raises ``db_ready`` and the consume request readies only
after that cycle. Outside reset the readies behave as follows.

.. list-table::
   :header-rows: 1

   * - Ready
     - Is 0 when
   * - ``db_ready``
     - never
   * - ``cons_*_req_ready``
     - the channel's port register holds a request that has not been issued,
       because of a channel conflict, a ``cons_req_hold`` or a full response
       FIFO
   * - ``dr_rsp_ready``
     - no descriptor read is offered on ``dr_req`` or outstanding, or the
       staging FIFO cannot take the beat's descriptors. It also toggles while
       XTA waits for a beat (see below).
   * - ``tr_cpl_ready``
     - an invalidation cut is in progress, or the completion path waits for
       a fill lane or a fill credit
   * - ``inv_req_ready``
     - the 32-entry intake FIFO is full. Whether a slot is free does not
       matter.
   * - ``rr_in_ready``
     - the top ring node cannot take a word or, after a ring reset, has not
       yet re-armed, which ends at the eighth rising edge of ``ring_clk`` at
       which ``ring_rst_n`` is high. A request taken at the first ready is
       answered normally.

With its response port ready in every cycle, each consume channel takes a
request in every cycle that it meets no channel conflict or hold. A request
that waits for room in its response FIFO takes no part in the round robin,
whose bit moves only when both requests can issue, but it still counts as a
conflict when the top works out the other channel's port ready for the next
cycle, so while the bit favours the waiting channel the other port takes a
request for that slice only every other cycle.

``dr_rsp_ready`` toggles while XTA waits for read data. XTA counts a read
from the first cycle in which it is offered on ``dr_req``, taken or not. It
registers ``dr_rsp_valid`` and the beat at its pins, so it learns only one
cycle later whether a cycle with ready set carried a beat, and until then
counts that cycle as a transfer. With a read counted and no beat offered, the
ready is therefore 1 in every other cycle, also while the read waits untaken
at ``dr_req``, and a beat offered while it is 0 waits one cycle.

Doorbell
--------

.. list-table::
   :header-rows: 1

   * - ``db_data`` bits
     - Field
   * - [7:0]
     - queue ID (``QID_WIDTH`` bits used)
   * - [23:8]
     - tail index, the software producer index
   * - [31:24]
     - reserved

A doorbell sets the queue's tail to the given index, whether the queue is
enabled or not. Software never moves a tail backwards and keeps tail - head
within the ring size, because the engine does not check either.

Descriptor read
---------------

.. list-table::
   :header-rows: 1

   * - ``dr_req_data`` bits
     - Field
   * - [63:0]
     - byte address of the 32-byte beat
   * - [83:64]
     - PASID
   * - [84]
     - PASID valid
   * - [95:85]
     - reserved

The beat address is ring base + ((index & ~3) mod ring size) x 8, from the
queue's descriptor context. The host returns one beat for each request, in
request order, with no tag.

.. list-table::
   :header-rows: 1

   * - ``dr_rsp_data`` bits
     - Field
   * - [64j+47:64j]
     - IOVA of descriptor j (j = 0 to 3)
   * - [64j+63:64j+48]
     - length of descriptor j

XTA takes descriptors index[1:0] to index[1:0] + count - 1 of the beat. A
buffer must lie within one 4 KB page (IOVA[11:0] + length at most 4,096),
because only the page of its IOVA is translated.

.. list-table::
   :header-rows: 1

   * - Descriptor context bits
     - Field
   * - [51:0]
     - ring base address bits [63:12]
   * - [55:52]
     - log2 of the ring size in descriptors, 2 to 15
   * - [63:56]
     - reserved

Translation
-----------

.. list-table::
   :header-rows: 1

   * - ``tr_req_data`` bits
     - Field
   * - [6:0]
     - tag
   * - [15:8]
     - queue ID
   * - [35:16]
     - PASID
   * - [36]
     - PASID valid
   * - [75:40]
     - IOVA page (IOVA[47:12])
   * - others
     - reserved

.. list-table::
   :header-rows: 1

   * - ``tr_cpl_data`` bits
     - Field
   * - [6:0]
     - tag
   * - [9:8]
     - status, 0 success, any other value an error
   * - [10]
     - read permission
   * - [11]
     - write permission
   * - [12]
     - Global
   * - [63:24]
     - frame, PA[51:12] of the requested page
   * - others
     - reserved

A tag is outstanding from the cycle after its request's transfer until its
completion's transfer. The host returns exactly one completion for each
request, in any order. A completion that the engine discards (see Ordering)
is followed by a new request with the same tag, for the same page and PASID.
That repeated request is discarded in turn only if an invalidation taken for
processing after it covers its page. A completion is judged against the tags
outstanding in the cycle of its transfer, and one whose tag is not
outstanding then is accepted and ignored. A completion with an error status,
or without write permission, gives a FAULT entry.

Invalidation
------------

.. list-table::
   :header-rows: 1

   * - ``inv_req_data`` bits
     - Field
   * - [4:0]
     - ITag
   * - [27:8]
     - PASID
   * - [28]
     - PASID valid
   * - [29]
     - Global
   * - [30]
     - S, size bit
   * - [99:64]
     - page (IOVA[47:12]) in the ATS size encoding
   * - others
     - reserved

With S = 0 the range is the one 4 KB page. With S = 1 the mask is page ^
(page + 1) restricted to 36 bits, that is the trailing ones of the page and
the lowest zero above them, and the range covers every page p with
((p ^ page) & ~mask) == 0. For example, page 0x12346 with S = 1 gives mask 1
and the two pages 0x12346 and 0x12347, and page 0x12347 with S = 1 gives
mask 0xF and the 16 pages 0x12340 to 0x1234F.

.. list-table::
   :header-rows: 1

   * - ``inv_cpl_data`` bits
     - Field
   * - [31:0]
     - ITag vector, with the completed ITag's bit set
   * - [34:32]
     - completion count, always 1
   * - others
     - reserved

The engine sends one completion for each invalidation, once every record
that could carry a revoked translation has been checked and delivered (see
Ordering). Completions may leave in a different order from their requests.
When two slots can complete in one cycle, the lower slot number goes first.

An entry matches an invalidation in a slice when its page lies in the range
and the invalidation's PASID covers the queue. An invalidation without a PASID
(PASID valid 0) covers every queue, whatever the queue's PASID and PASID valid
bit, and one with a PASID covers only a queue whose PASID valid bit is set
and whose PASID is equal (*PCIe Base Specification*, Address Translation
Services, Invalidate Request). The base revision ignores the Global bit in the
slices. In the Global invalidate revision an entry in the range also matches,
in any PASID and whatever the queue's PASID valid bit, when its own Global
flag is set and the slice loaded the invalidation's slot with Global set while
its Global enable (``SLICE_CTRL[9]``) was 1 (see Global enable).

Consume
-------

A consume request names a queue by its engine queue ID. The response carries
a 128-bit record.

.. list-table::
   :header-rows: 1

   * - ``cons_*_rsp_data`` bits
     - Field
   * - [51:0]
     - physical address, {frame, IOVA[11:0]}
   * - [67:52]
     - length
   * - [83:68]
     - buffer ID, the software index of the descriptor
   * - [91:84]
     - queue ID, zero-extended
   * - [94:92]
     - status
   * - [95]
     - Global
   * - [127:96]
     - reserved

.. list-table::
   :header-rows: 1

   * - Status
     - Code
     - When
     - Record
   * - OK
     - 0
     - the head entry is ready and neither revoked nor faulted
     - every field
   * - EMPTY
     - 1
     - the head entry of an enabled queue is not ready
     - queue ID and status, all else 0
   * - REVOKED
     - 2
     - the entry's revoked flag is set, it matches a valid slot at the
       check, or a change of the queue's PASID has marked it (see ``QCFG``)
     - address 0, length, buffer ID, queue ID, status and Global
   * - FAULT
     - 3
     - the entry's FAULT flag is set and it is not revoked
     - address 0, length, buffer ID, queue ID, status and Global
   * - DISABLED
     - 4
     - the queue is disabled
     - queue ID and status, all else 0

OK, REVOKED and FAULT advance the head, lower the occupancy by one and clear
the entry's ready and revoked flags. EMPTY and DISABLED change nothing.
REVOKED and FAULT give software what it needs to post the buffer again.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - request transfer at the port
   * - 1
     - slice select in the top, round robin between channels that target one
       slice
   * - 2
     - slice input register
   * - 3
     - queue lookup, head advance, bank read issued
   * - 4
     - SRAM read
   * - 5
     - check against the slots and the revoked flag
   * - 6
     - record build
   * - 7
     - channel return register
   * - 8
     - port output register
   * - 9
     - response valid at the port

A consume that meets no conflict has its record valid at the port in cycle 9.
A request that loses the channel round robin goes one cycle later (cycle 10).
A ``cons_req_hold`` delays the requests of its slice by one cycle more. Each
channel delivers its records in the order of its requests.

Partition pins
--------------

Every partition input is registered at its pin before use, except that the
slice's slot registers load straight from the ``fill_`` pins. Every partition
output comes from a flop.

Slice ``rqs``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Notes
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
       ``scan_en``, ``scan_mode``
     - in
     - 1
     - resets already synchronized
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 2
     - chain 0 core, chain 1 ring
   * - ``db_valid``, ``db_qid``, ``db_tail``
     - in
     - 1, LQ, 16
     - fixed latency, sets the tail of local queue ``db_qid``
   * - ``refill_valid``, ``refill_qid``, ``refill_index``, ``refill_count``,
       ``refill_pasid``, ``refill_pasid_valid``
     - out
     - 1, LQ, 16, 3, 20, 1
     - credit link, count 1 to 4 within one aligned group of four
   * - ``refill_credit``
     - in
     - 1
     - the slice starts with 2 credits
   * - ``fill_valid``
     - in
     - 1
     - an entry or a broadcast in this cycle
   * - ``fill_inv``
     - in
     - 1
     - 1 for a broadcast, 0 for an entry
   * - ``fill_qid``, ``fill_index``
     - in
     - LQ, 16
     - the entry's local queue and software index
   * - ``fill_data``
     - in
     - 128
     - ring entry or broadcast payload
   * - ``fill_inv_global``
     - in
     - 1
     - the broadcast's Global bit, unread in the base revision, loaded into
       the slot with the Global enable in the ECO revision
   * - ``fill_credit``
     - out
     - 4
     - bit b pulses when an entry leaves bank b's write buffer
   * - ``cons_req_valid``, ``cons_req_chan``, ``cons_req_qid``
     - in
     - 1, 1, LQ
     - fixed latency, channel 0 header and 1 payload
   * - ``cons_req_hold``
     - out
     - 1
     - 1 in cycle t: the spine issues nothing to this slice in cycle t
   * - ``cons_rsp_valid``, ``cons_rsp_chan``, ``cons_rsp_data``
     - out
     - 1, 1, 128
     - fixed latency, record with queue ID {lq, 2'b00}
   * - ``inv_done``
     - out
     - 8
     - bit k pulses for one cycle when slot k retires
   * - ``rr_in_valid``, ``rr_in_data`` / ``rr_in_credit``
     - in / out
     - 1, 32 / 1
     - ring link, ``ring_clk``
   * - ``rr_out_valid``, ``rr_out_data`` / ``rr_out_credit``
     - out / in
     - 1, 32 / 1
     - ring link, ``ring_clk``

Translation partition ``xta``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Notes
   * - clocks, resets and scan
     -
     -
     - as on the slice
   * - ``refill_valid``, ``refill_slice``, ``refill_qid``, ``refill_index``,
       ``refill_count``, ``refill_pasid``, ``refill_pasid_valid``
     - in
     - 1, 2, LQ, 16, 3, 20, 1
     - credit link from the spine
   * - ``refill_credit``
     - out
     - 1
     - 4-entry refill FIFO, the spine starts with 4 credits
   * - ``fill_l0_valid``, ``fill_l0_inv``, ``fill_l0_slice``, ``fill_l0_qid``,
       ``fill_l0_index``, ``fill_l0_data``
     - out
     - 1, 1, 2, LQ, 16, 128
     - lane 0, entries and broadcasts
   * - ``fill_inv_global``
     - out
     - 1
     - with a lane 0 broadcast
   * - ``fill_l1_valid``, ``fill_l1_slice``, ``fill_l1_qid``,
       ``fill_l1_index``, ``fill_l1_data``
     - out
     - 1, 2, LQ, 16, 128
     - lane 1, entries
   * - ``fill_credit``
     - in
     - 16
     - bit 4 x slice + bank, relayed by the spine through one register
   * - ``inv_release``
     - in
     - 8
     - bit k pulses when the top releases slot k
   * - ``dr_*``, ``tr_*``, ``inv_*``
     -
     -
     - the top's host ports, connected straight through
   * - ``rr_in_*``, ``rr_out_*``
     -
     -
     - ring link as on the slice

Either lane carries any entry, and the two lanes never carry entries for one
slice in one cycle. Entries reach a slice in no fixed order, except that
every entry built before an invalidation's cut reaches it ahead of that
invalidation's broadcast. A broadcast goes on lane 0 with ``fill_l0_inv`` at 1 in a cycle with lane 1 idle, and
needs no fill credit. XTA has no pin for the end of the DTC clear, and the top
takes it from ``inv_req_ready`` (see Top ports).

.. list-table::
   :header-rows: 1

   * - Ring entry bits (bank word, ``fill_data``)
     - Field
   * - [35:0]
     - IOVA page
   * - [75:36]
     - frame
   * - [87:76]
     - page offset, IOVA[11:0]
   * - [103:88]
     - length
   * - [119:104]
     - buffer ID, the software index
   * - [120]
     - Global
   * - [121]
     - FAULT
   * - [127:122]
     - reserved flags, 0

.. list-table::
   :header-rows: 1

   * - Broadcast payload bits (``fill_data``)
     - Field
   * - [35:0]
     - page
   * - [71:36]
     - range mask
   * - [91:72]
     - PASID
   * - [92]
     - PASID valid
   * - [95:93]
     - slot number
   * - [127:96]
     - 0

Register ring
-------------

The ring carries 32-bit words in ``ring_clk``. Between nodes each hop is a
credit link with 2 credits, and at the engine's ports it is valid and ready.
A packet is two words, a header and then a data word. A read request's data
word is ignored.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [31]
     - response
   * - [30]
     - write
   * - [29:28]
     - status, 0 OK, 1 core domain in reset, 2 no such register
   * - [27:24]
     - hop
   * - [23:12]
     - reserved
   * - [11:0]
     - register address, in 32-bit words

The ring runs from ``rr_in`` through the top node (hop 0), ``u_xta`` (1),
``u_rqs0`` (2), ``u_rqs1`` (3), ``u_rqs2`` (4) and ``u_rqs3`` (5) to
``rr_out``. A node takes a request whose hop is 0 and answers with a response
packet in its place (response 1, the same write bit and address, the status,
hop 0, and the read data or the write data). A node decrements the hop of any
other request and forwards it, and passes responses unchanged. A request
with a hop above 5 therefore leaves ``rr_out`` as a request, its hop reduced
by 6. A node handles one request at a time and holds the packets behind it,
so packets never overtake each other and responses leave in the order of
their requests.

A register access crosses into the core domain and takes effect there. If the
core domain is in reset when a request arrives, a node at hops 1 to 5 answers
at once with status 1, whatever the address, and performs no write, while the
top node answers in the ring domain at all times and gives status 2 for an
address that it does not decode. If a core reset begins while a request is
pending, the node answers with status 1 as soon as it sees the reset, unless
the core side's answer is already on its way, which then goes out with status
0 and the value from before the reset. A write answered with status 1 in this
way may already have been made. Every register is reset anyway except the
context rows and the low half staged by ``CTX_LO`` (see Register map), so
after such a response to a ``CTX_LO`` or ``CTX_HI`` write software writes
both halves of the row again. A response with status 1 carries the request's
own data word, so a read answered in reset returns the data word that the
read request carried. An address that a node does not decode gives status 2,
and a read returns 0. A write to a read-only register is ignored and gives
status 0.

Register map
~~~~~~~~~~~~

Every register resets to 0, so after a core reset translation, refill and
every queue are off until software enables them. ``RBP_ID`` is a constant,
the status registers show the engine's state, and the context rows behind
``CTX_LO`` and ``CTX_HI`` are SRAM, which keeps its contents through a
reset. Bits not listed are reserved (read 0, writes ignored).

XTA also keeps the low half written with ``CTX_LO`` until a ``CTX_HI`` write
uses it. This staging value is not a register that software can read (a
``CTX_LO`` read returns the row), and it is one value for all queues, so a
``CTX_HI`` write to queue r after a ``CTX_LO`` write to queue q puts q's low
half into row r. It has no reset. It keeps its value through a core reset and
is unknown after power-up, so software writes ``CTX_LO`` before the first
``CTX_HI`` after power-up, or the row gets an unknown low half.

.. list-table::
   :header-rows: 1

   * - Node
     - Address
     - Register
     - Access
     - Bits
   * - top
     - 0x000
     - ``RBP_ID``
     - RO
     - [31:0] 0x52425001, answered in the ring domain, also during a core
       reset
   * - top
     - 0x001
     - ``RBP_STATUS``
     - RO
     - [7:0] bit k: slot k's walk has ended in at least one slice and the
       slot is not yet released to XTA, [8] core ports held for the DTC
       clear, answered in the ring domain, also during a core reset (status
       0, [8] set)
   * - xta
     - 0x000
     - ``XTA_STATUS``
     - RO
     - [7:0] tags in use (0 to 128), [15:8] bit k: slot k pending until its
       completion is loaded into the ``inv_cpl`` output register, [16] DTC
       clear busy
   * - xta
     - 0x001
     - ``XTA_CTRL``
     - RW
     - [0] translation enable, 0 after reset. While it is 0, XTA reads
       nothing from its refill FIFO, so no new descriptor read starts, and
       the refill requests wait in the FIFO and behind it in the top.
       Requests already read from the FIFO, translation completions and
       invalidations go on.
   * - xta
     - 0x200 + 2q
     - ``CTX_LO``
     - RW
     - write: stages bits [31:0] for the next ``CTX_HI`` write. Read: bits
       [31:0] of queue q's context row.
   * - xta
     - 0x201 + 2q
     - ``CTX_HI``
     - RW
     - write: writes queue q's row with these bits [63:32] and the held low
       half. Read: bits [63:32] of the row as written, reserved bits
       included.
   * - slice
     - 0x000
     - ``SLICE_CTRL``
     - RW
     - [5:0] refill threshold, [8] refill enable, [9] Global enable in the
       Global invalidate revision (reserved in the base revision), [31:10]
       reserved
   * - slice
     - 0x001
     - ``SLICE_STATUS``
     - RO
     - [7:0] valid slots, [8] walk active
   * - slice
     - 0x100 + 4 lq
     - ``QCFG``
     - RW
     - [19:0] PASID, [20] PASID valid, [31] enable. A write that changes
       [19:0] or [20] marks the entries requested under the old value and
       not yet consumed (the queue's occupancy at the write), and each
       marked entry returns REVOKED when it is consumed. A write that keeps
       both marks nothing, and a ``QSTART`` write clears every mark.
   * - slice
     - 0x101 + 4 lq
     - ``QSTART``
     - RW
     - write while disabled: head = tail = value[15:0], occupancy 0, the
       queue's ready and revoked flags clear. A write while enabled is
       ignored. Read: [15:0] head.
   * - slice
     - 0x102 + 4 lq
     - ``QTAIL``
     - RO
     - [15:0] tail
   * - slice
     - 0x103 + 4 lq
     - ``QOCC``
     - RO
     - [DIDX_WIDTH:0] occupancy ([5:0] at Q = 32)

The queue registers cover local queues 0 to Q - 1 (0x100 to 0x17F at
Q = 32), and the context registers queues 0 to 4Q - 1 (0x200 to 0x2FF). The
held ``CTX_LO`` value is shared, so software writes ``CTX_LO`` and then
``CTX_HI`` of the same queue. A register write takes
effect in the core domain in one cycle, and traffic in that cycle sees the
old value. Software changes a queue's context or PASID only while the queue
is disabled.

Global enable
~~~~~~~~~~~~~

The Global enable exists in the Global invalidate (ECO) revision only.

.. list-table::
   :header-rows: 1

   * - Register
     - Node
     - Address
     - Bit
     - Reset
     - Access
   * - ``SLICE_CTRL``
     - each slice (hops 2 to 5)
     - 0x000
     - 9
     - 0
     - RW in the ECO revision, reads 0 and ignores writes in the base revision

While the bit is 1, an invalidation whose Global bit is set and that the
slice loads into a slot also matches every ready entry in its range whose
Global flag is set, in any PASID. The slot takes the enable in the cycle in
which its broadcast loads it and keeps that value until it retires.

* A write in the cycle of a slot's load is not seen by that slot. A slot
  loaded in a later cycle takes the new value.
* A change while slots are pending has no effect on them. Each keeps its own
  setting through the rest of its walk and in the consume check, until its
  ``inv_done``.
* A change while a walk is running has no effect on the walk, which compares
  each slot with the setting that the slot was loaded with. The walk does not
  restart and its rows are not visited again.
* A core reset clears the bit.

Software writes the bit together with the threshold and refill enable in one
``SLICE_CTRL`` write, and sets it in all four slices before it enables
translation. Reading the bit back after writing 1 tells the revisions apart,
since the base revision returns 0.

Ordering
--------

These are the outcomes wherever two requests can meet on one address or
resource.

Two channels on one queue
   Each slice takes one request per cycle. When both channels target one
   slice in a cycle, a round-robin bit in the top for that slice picks one and
   the other goes in the next cycle. The bit gives the header channel
   priority after reset and passes priority to the other channel after each
   such conflict. A queue's buffers are handed out in the order in which the
   top issues its requests to the slice, so the first request issued gets the
   head entry and the next one the entry after it, whichever channel each
   came on.

A consume and a refill on one queue
   A consume gets an entry only if the entry's write reached its bank in an
   earlier cycle than the consume's queue lookup (cycle 3). Otherwise it
   returns EMPTY and leaves the head where it was. A consume never sees a
   partly written entry. A refill pick and a consume of one queue in one cycle
   both take effect, since the consume moves head and occupancy by one each
   and leaves head + occupancy unchanged.

A doorbell and a refill pick on one queue
   The pick in the doorbell's cycle uses the old tail, and the new tail
   counts from the next cycle. Of two doorbells, the later one sets the tail.
   A ``QSTART`` write and a doorbell to one queue in one cycle leave the tail
   at the ``QSTART`` value.

A refill write and a walk on one row
   A bank serves one access a cycle, in this order: a consume read, a
   requester that holds the bubble from ``cons_req_hold``, a waiting walker,
   then a refill write. Entries that reached the slice before a broadcast are
   written before that walk starts, so the walk covers them. An entry that
   arrives after the broadcast was translated after the invalidation was
   taken for processing. The walker may reach its row before or after the
   write, so the entry may be flagged or not, and the order is free. While
   the slot is valid the consume check reports such an entry as REVOKED in
   either case. A fill write and a walker's flag update to one entry in one
   cycle leave the revoked flag clear.

A walk and a consume on one entry
   A walker's flag update to an entry that a consume looked up in the same
   cycle or the cycle before counts for that consume, which returns REVOKED.

An invalidation and a hit or completion in flight
   An invalidation is taken for processing when the head of the intake FIFO
   gets a free slot, which can be long after ``inv_req`` was accepted. XTA
   then cuts at the fill bus before the broadcast, so every entry built from a
   DTC read or a completion accepted before the cut reaches its slice ahead
   of the broadcast and is walked. The cut also clears the saved same-page
   result. After the cut, a DTC hit in a pending range counts as a miss. A
   completion of tag t is discarded, and requested again with tag t, only if
   bit t is set in the record of a pending slot whose range holds the
   completion's page. Every completion of tag t, kept or discarded, clears
   bit t in every slot's record. The engine sends ``inv_cpl`` only when its
   slot's record is empty, the purge has ended and every record checked
   before the slot retired has been delivered. After ``inv_cpl`` is
   transferred, no record delivered returns OK for an entry in the range and
   PASID whose translation the engine held or had requested when it took the
   invalidation, where an invalidation without a PASID covers entries of
   every PASID and entries without one. This holds across a ``QCFG`` write
   that changes the queue's PASID. Before ``inv_cpl``, and for entries
   translated after the cut, OK or REVOKED are both allowed.

An invalidation and the next descriptor of its page
   A descriptor of the same page and PASID as the one looked up before it
   reuses that lookup's result, unless an invalidation cut or a reset came in
   between. The first descriptor after a cut always reads the DTC. So when an
   invalidation of page P completes before the next descriptor of P arrives,
   that descriptor misses (the purge removed P) and is translated again.

An invalidation request and a translation completion
   The intake FIFO holds 32 invalidations, one for each ATS ITag, and
   ``inv_req_ready`` depends on its room alone. A completion that the host
   presents behind a posted invalidation, as PCIe ordering requires, is
   therefore never held up by the invalidation, even with all 8 slots
   pending and waiting for that completion.

A consume and a refill write on one bank
   A refill write that has waited 4 cycles for its bank raises
   ``cons_req_hold`` and takes the bank in the cycle that the held consume
   would have used, alternating with a walker when both wait. A queue that is
   polled in every cycle while empty therefore still receives its entries,
   and the polls return EMPTY until the entry's write has reached its bank.

Two invalidations
   Slots are given out in intake order and work independently. Overlapping
   ranges are each handled in full, and their completions may leave in
   either order.

A ring access during a core reset
   An access to hops 1 to 5 completes at once with status 1 (see Register
   ring), and the ring keeps moving. An access already pending at one of
   those nodes when the reset begins completes with status 1, or with status 0
   if its answer was on its way, and a write answered with status 1 may have
   been made. The first access after the reset ends is handled normally.

A Global enable write and an invalidation
   A slot takes the Global enable that stands in the cycle of its broadcast
   and keeps it until it retires (see Global enable). An invalidation that
   reaches the slices while software is changing the enable in the four
   slices may be handled with the old setting in some slices and the new one
   in others. Its completion then covers Global entries of other PASIDs only
   in the slices that loaded it with the enable at 1.

A register write and traffic
   A write to ``SLICE_CTRL`` or ``QCFG`` takes effect for requests looked up
   in the cycles after it, and a write to ``XTA_CTRL`` for reads of the
   refill FIFO in the cycles after it. A context row written through
   ``CTX_HI`` is used by refills that XTA takes after the write.
