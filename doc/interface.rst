========================================
Guthrie-PBR decoder: ports and registers
========================================

``pbr_decoder`` takes host-based request headers on two west lanes, decodes each
to a destination port ID (DPID), picks an egress link that holds credit, rewrites
the header to port-based form and presents it as a descriptor on the east edge.
A header that cannot be decoded comes back on the west edge as a decode-error
completion. Everything seen at the ports is listed here, fully enough to build a
testbench from it.

All signals are active high unless named ``*_n`` or ``*resetn``. Every input is
sampled on the rising edge of its clock, and every output comes from a register.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``aclk``
     - in
     - AXI4-Lite clock, 500 MHz, divided from the core clock source. Each
       ``aclk`` rising edge coincides with a ``clk`` rising edge.
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to the clocks
   * - ``aresetn``
     - in
     - AXI4-Lite reset, active low, asynchronous to the clocks

Both resets are taken through two-stage synchronizers for assertion as well as
release: ``rst_n`` through one on ``clk``, ``aresetn`` through one on ``aclk``.
Take cycle N of a clock as the one that ends at its N-th rising edge after the
pin changed. Every register sees its reset change only at an edge of its clock,
as an ordinary timed path, so that a reset that falls at any moment cannot make
some registers of a transfer clear and others not. In test mode (``test_mode``
high) the pins act directly. What each reset does alone is given under
`Resets`_.

The output of the ``rst_n`` synchronizer is taken again at an ``aclk`` edge,
so that the core and the AXI4-Lite port see one core reset, which starts and
ends at an ``aclk`` edge. Counted in ``aclk`` cycles after ``rst_n`` falls,
``axi_awready``, ``axi_wready`` and ``axi_arready`` are low from cycle 3 on,
and the core shows its reset state from the second ``clk`` cycle of ``aclk``
cycle 3: ``clk`` cycle 5 when ``aclk`` rises at the first ``clk`` edge after
the fall, else ``clk`` cycle 6. Its outputs keep working up to then. After
``rst_n`` rises, the core leaves reset in the same way and can take its first
transfer in the second ``clk`` cycle of ``aclk`` cycle 3 (``clk`` cycle 5 or
6), and the AXI4-Lite port can take its first transfer in ``aclk`` cycle 4. So
no AXI4-Lite transfer is taken in an ``aclk`` cycle that ends in a ``clk`` cycle
of the core reset. ``rst_n`` held low for at least three ``aclk`` cycles is
always taken, by the core and the AXI4-Lite port alike; a shorter pulse may be
missed by both.

A falling ``aresetn`` puts the AXI4-Lite slave in reset at the end of ``aclk``
cycle 3: its outputs keep working in cycles 1 to 3 and show the reset state
from cycle 4 on. After ``aresetn`` rises the slave leaves reset in the same way,
so the first transfer can be taken in cycle 4. ``aresetn`` held low for fewer
than three ``aclk`` edges may be missed.

West edge
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ing0_valid``, ``ing1_valid``
     - in
     - 1
     - a header is offered on the lane
   * - ``ing0_hdr``, ``ing1_hdr``
     - in
     - 136
     - request header, host-based form
   * - ``ing0_ready``, ``ing1_ready``
     - out
     - 1
     - the lane accepts a header in this cycle
   * - ``cpl0_valid``, ``cpl1_valid``
     - out
     - 1
     - a decode-error completion is offered
   * - ``cpl0_hdr``, ``cpl1_hdr``
     - out
     - 48
     - completion header
   * - ``cpl0_ready``, ``cpl1_ready``
     - in
     - 1
     - the port's flit packer takes the completion

A header is accepted in a cycle in which ``ingN_valid`` and ``ingN_ready`` are
both high. ``ingN_ready`` does not depend on ``ingN_valid`` in the same cycle.
A completion is taken in a cycle in which ``cplN_valid`` and ``cplN_ready`` are
both high. Once raised, ``cplN_valid`` and ``cplN_hdr`` hold until taken.

East edge
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``dsc0_valid``, ``dsc1_valid``
     - out
     - 1
     - a descriptor is presented in this cycle
   * - ``dsc0_err``, ``dsc1_err``
     - out
     - 1
     - with ``dscN_valid``: the descriptor's header had an uncorrectable queue
       word and must be discarded; its port and class are right
   * - ``dsc0_hdr``, ``dsc1_hdr``
     - out
     - 160
     - header in port-based form
   * - ``dsc0_port``, ``dsc1_port``
     - out
     - 4
     - egress port
   * - ``dsc0_cls``, ``dsc1_cls``
     - out
     - 1
     - message class (0 CXL.mem, 1 CXL.io)
   * - ``crd0_valid``, ``crd1_valid``
     - in
     - 1
     - one credit is returned
   * - ``crd0_port``, ``crd1_port``
     - in
     - 4
     - egress port of the returned credit
   * - ``crd0_cls``, ``crd1_cls``
     - in
     - 1
     - message class of the returned credit

A descriptor is valid for exactly one cycle and has no ready, because it already
holds a credit of its egress port and class. When two descriptors are presented
in one cycle from one queue, the older is on port 0. The order between queues
is set by the dequeue (see `Queues`_). When one descriptor is presented it is
on port 0, so ``dsc1_valid`` is high only with ``dsc0_valid``. The switch core
returns one credit on ``crdN`` for every descriptor it has drained from its
buffer of that port and class, and never returns more credits than it has
received descriptors. The credit may come back in the cycle in which the
descriptor is presented or in any later cycle. A core that gives no credit
makes that queue wait, and once the queue is full and its flows are the lane
heads, it holds both lanes.
Both credit ports may name the same counter in one cycle.

``CREDIT_INIT`` is the switch core's buffer space, in descriptors, for each
egress port and class of this port. It is 16 in release 1.0 and 20 in release
1.1, in both revisions.

A descriptor with ``dscN_err`` high still holds its credit. Its egress port and
class come from the number of the queue that held it, not from the damaged
words, so they are right. The switch core discards the descriptor without
forwarding it and returns its credit on ``crdN`` as for any other descriptor.
``dscN_err`` is low whenever ``dscN_valid`` is low.

North edge
==========

AXI4-Lite slave on ``aclk``, 16-bit byte address, 32-bit data. The protection
signals are not implemented.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 16
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 16
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16

``axi_awaddr[1:0]`` and ``axi_araddr[1:0]`` are ignored. A write takes effect
only for the bytes whose ``axi_wstrb`` bit is set. Table rows are written whole,
so a write to a table word with ``axi_wstrb`` other than ``4'hf`` is answered
with SLVERR and writes nothing. The slave takes one transfer at a time. Write
address and write data may arrive in either order or together, and a read that
arrives with a write waits until the write has been answered. The response is
OKAY (``2'b00``) or SLVERR (``2'b10``).

``scan_en`` and ``test_mode`` are held low in functional operation.
``test_mode`` high takes both reset synchronizers out of the path, so that the
reset pins act directly during test. ``scan_in`` and ``scan_out`` join the scan
chains added by the implementation flow, and ``scan_out`` is low in the RTL.

Header formats
==============

Request header, host-based form (``ingN_hdr``, 136 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use here
   * - 51:0
     - ``addr``
     - host physical address, window matched and translated
   * - 52
     - ``cls``
     - message class, 0 CXL.mem, 1 CXL.io
   * - 60:53
     - ``opcode``
     - copied to the completion
   * - 76:61
     - ``tag``
     - copied to the completion
   * - 135:77
     - ``attr``
     - carried unchanged

Descriptor header, port-based form (``dscN_hdr``, 160 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 51:0
     - fabric address, the window's translation of ``addr``
   * - 135:52
     - request header bits 135:52, unchanged
   * - 147:136
     - SPID, the ``PORT_ID`` register
   * - 159:148
     - DPID

Completion header (``cplN_hdr``, 48 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``tag`` of the request
   * - 23:16
     - ``opcode`` of the request
   * - 24
     - ``cls`` of the request
   * - 27:25
     - error code (table below)
   * - 39:28
     - completer ID, the ``PORT_ID`` register
   * - 47:40
     - ``addr[7:0]`` of the request (lower address)

A header in flight while ``PORT_ID`` is written may carry any value that
``PORT_ID`` holds between its acceptance and its descriptor or completion.

Error codes:

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 1
     - ``WINDOW_MISS``
     - no window matches and the address is outside the management window
   * - 2
     - ``SEG_INVALID``
     - the segment entry has its valid bit low
   * - 3
     - ``INTERLEAVE``
     - the segment entry has a ways or granularity code that this revision
       does not support
   * - 4
     - ``TGT_INVALID``
     - the target slot has its valid bit low
   * - 5
     - ``ROUTE_INVALID``
     - the routing entry has no valid candidate
   * - 6
     - ``PARITY``
     - the segment entry, the target slot or the routing entry fails parity

The first check that fails, in the order of the table lookups, gives the code.
Within one table, a parity failure wins over the other checks of that table, and
in the segment table an invalid entry wins over its ways and granularity codes.

Decoding
========

Windows
-------

Each lane has ``NUM_WINDOWS`` windows (8 in this build). Window ``w`` has a
32-bit ``BASE``, a 32-bit ``TARGET`` and an 8-bit ``MASK``. Address bits 51:20
form eight segments of four bits, segment ``s`` being ``addr[23+4s:20+4s]``.
Window ``w`` matches when ``MASK`` is not zero and, for every ``s`` with
``MASK[s]`` set, segment ``s`` of the address equals bits ``4s+3:4s`` of
``BASE``. The lowest matching window wins. The fabric address takes segment
``s`` from ``TARGET`` where ``MASK[s]`` is set and from the address where it is
clear, and bits 19:0 from the address.

The management window is hard-wired and matches every address whose bits 51:24
are all ones. It wins over every programmed window, passes the address
untranslated, skips the segment, target and routing tables, and sends the
header to egress port 0 with DPID ``12'h000``. It is not subject to flow
pinning. It works from reset, before any register or table is written.

Segment table
-------------

512 entries indexed by fabric address bits 38:30. The entry format is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 4:1
     - ways code, decoded as in the next table
   * - 7:5
     - granularity code ``g``, 256 bytes shifted left by ``g``, 0 to 6. Code 7
       gives ``INTERLEAVE``.
   * - 17:8
     - target base, an index into the 1024 target slots
   * - 30:18
     - reserved, ignored
   * - 31
     - parity: the XOR of bits 31:0 of a good entry is 0

.. list-table::
   :header-rows: 1

   * - ways code
     - ways ``n``
     - base revision
     - final revision
   * - 0, 1, 2, 3, 4
     - 1, 2, 4, 8, 16
     - decoded
     - decoded
   * - 8, 9, 10
     - 3, 6, 12
     - ``INTERLEAVE``
     - decoded
   * - 5, 6, 7, 11 to 15
     - none
     - ``INTERLEAVE``
     - ``INTERLEAVE``

The ``ID`` register tells the two revisions apart: its bits 7:0 read 0 in the
base revision and 1 in the final one.

Take ``A`` as the 52-bit fabric address (bits 51:0) read as an unsigned number.
A decoded entry with ``n`` ways and granularity code ``g`` selects the way
``(A >> (8+g)) mod n`` and the target slot ``(target base + way) mod 1024``.
Every address bit from ``8+g`` up to 51 enters the modulo, including the
segment index (bits 38:30) and the bits above it. For ``n = 2^k`` the way is
address bits ``8+g+k-1 : 8+g`` (0 for one way). For 3, 6 and 12 ways the
granules of a segment still take the ways in turn, but the way of its first
granule depends on the bits above the granule. With 3 ways at ``g = 0``, for
example, the address ``0x4000_0000`` (segment 1, offset 0) takes way 1, because
``2^22 mod 3 = 1``.

The base revision answers an entry with ways code 8, 9 or 10 with an
``INTERLEAVE`` completion, as it does every other unused code. A parity failure
or a low valid bit in that entry still comes first (see the error codes under
`Header formats`_).

Target table
------------

256 rows of four 16-bit slots. Slot ``i`` is row ``i[9:2]``, bits
``16*i[1:0]+15 : 16*i[1:0]``. The slot format is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - DPID
   * - 12
     - valid
   * - 14:13
     - reserved, ignored
   * - 15
     - parity: the XOR of the slot's 16 bits is 0

Only the selected slot is checked.

Routing table
-------------

256 entries of 64 bits indexed by ``DPID[11:4]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - candidate egress ports, candidate ``c`` in bits ``4c+3:4c``
   * - 19:16
     - candidate valid mask, bit ``c`` for candidate ``c``
   * - 62:20
     - reserved, ignored
   * - 63
     - parity: the XOR of bits 63:0 is 0

Hop selection
-------------

Every header leaves the lanes at hop selection, either as a descriptor or as a
decode-error completion. Hop selection keeps two kinds of state that decide the
egress port of a header that decoded cleanly: a hop credit for each of the 32
queues (16 ports by 2 classes, queue ``q = 2*port + cls``) and a pinning table.
The egress port is:

1. port 0 for the management window;
2. otherwise the pinned port of its routing entry, while the entry is in the
   pinning table;
3. otherwise the lowest-numbered valid candidate whose hop credit for the
   header's class is at least one and whose queue has a free row for this head.

A header of the management window also needs a hop credit of port 0 for its
class and a free row, as an unpinned header does.

A pinned header needs only a free row of its pinned port's queue. It does not
look at the hop credit, because its flow must stay on that link, and it waits
for that queue even when another candidate has credit and space. A header whose
routing entry is pinned to a port that is not among the entry's valid
candidates (after the routing table was rewritten) waits until the pin ends.
An unpinned header waits until one of its candidates has both a hop credit and
a free row.

Hop credit
~~~~~~~~~~

Each hop credit is the switch core's credit for that port and class less the
descriptors granted against it and not yet returned, so it goes below zero
while pinned traffic waits in a queue. It is a 6-bit two's complement counter
and is set to ``CREDIT_INIT`` by the core reset. Every descriptor leaving
hop selection takes one from its queue's hop credit, pinned or not and the
management window's too. A credit returned on ``crdN`` in cycle ``k`` adds one
from cycle ``k+3`` on. The switch core's credits themselves are spent at the
dequeue (see `Queues`_).

Queue rows
~~~~~~~~~~

Each queue owns four rows in bank 0 and four in bank 1. A descriptor takes one
row when it leaves hop selection, and its row is free again for a header at hop
selection two cycles after the descriptor is picked for the east edge (picked
in cycle ``p``, free for a grant from cycle ``p+2``). While both lanes have a
head at hop selection, lane 0 takes rows in bank 0 and lane 1 in bank 1. A head
whose other lane has no head in that cycle takes a row in its own bank, or in
the other bank when its own bank has none free, so one lane alone can fill all
eight rows of a queue.

Pinning
~~~~~~~

A routing entry is pinned to one egress port while any descriptor granted under
it has not yet been picked for the east edge. Pinned entries are held in a
table of 32 entries, each with the routing index, the port and the number of
such descriptors. A header that leaves hop selection unpinned enters its
routing index in the lowest-numbered free table entry. When the two heads of a
cycle both enter a new routing index, the older takes the lowest free entry and
the younger the next. A head that would need a new entry waits while none is
free for it, so at most 32 routing entries are pinned at a time. The pin of an
entry ends for heads at hop selection two cycles after its last descriptor is
picked, and the table entry it held can be taken by a new routing index from
the same cycle on. Headers of the management window and decode errors never
use the table.

Age order and waits
~~~~~~~~~~~~~~~~~~~

The two lane heads are served in acceptance order: the older head first, and
within one cycle of acceptance lane 0 first. The younger head sees every effect
of the older in the same cycle (its hop credit, queue row and pinning). A
younger head passes an older head that waits only when that older head is the
one header of the other lane accepted before it and still in the block
(accepted and not yet past hop selection), and its routing entry is a different
one. Otherwise it waits too. Even then the younger head does not pass when the
older head waits for a new pinning entry, and it does not take a port and
class that is one of the valid candidates of a waiting older head that is not
pinned (a management header counts as not pinned, with port 0 as its
candidate). Without this rule a pinned flow on one lane, which needs no hop
credit, could take every credit that the switch core returns and keep an
older header of the other lane waiting for as long as the flow lasts. In particular a younger head waits while an older
header of the other lane has not yet reached hop selection, because that header
may belong to the same flow. Headers of the management window count as one
routing entry. A decode error counts as no routing entry. A head that is a
decode error needs a free entry of its lane's two-entry completion buffer, and
waits while it has none. An entry taken by the flit packer in cycle ``h`` is
free for a head from cycle ``h+2``. Every cycle a waiting head sees that
cycle's grants, returns and freed rows and pins as stated above, whatever made
it wait.

A lane whose head waits stops accepting: ``ingN_ready`` is low from the cycle
after the first cycle of waiting up to the cycle in which the head leaves, and
high again from the cycle after it. Headers already accepted are held, so none
is lost or repeated.

Queues
------

Descriptors are kept in 32 queues of eight, one for each egress port and class,
in the two banks described under `Queue rows`_. Within a queue descriptors leave
in the order in which they left hop selection, and within one routing entry and
class that is acceptance order. The two classes of one routing entry lie in two
queues and may leave in either order, on the same pinned port. Each queue word is protected by SEC-DED.

Each queue has a dequeue credit, a 5-bit counter of the switch core's buffer
space for that port and class, set to ``CREDIT_INIT`` by the core reset. A
descriptor is picked for the east edge only with a dequeue credit, and each
pick takes one. A credit returned on ``crdN`` in cycle ``k`` can be used by a
pick from cycle ``k+3`` on.

Every cycle up to two descriptors are picked, at most one from each bank:

- A queue asks bank ``b`` when its oldest descriptor lies in bank ``b`` and its
  dequeue credit is at least one. A descriptor granted in cycle ``t`` can be
  picked from cycle ``t+1`` on, so without contention it is picked in the cycle
  in which its row is written.
- Each bank picks by round robin among the queues that ask it: the first asking
  queue at or after its pointer, and the pointer then moves to the queue after
  the one picked. The two banks choose independently, and the core reset
  sets both pointers to queue 0.
- A bank that no queue asks may send the second-oldest descriptor of the queue
  that the other bank picked, when that descriptor lies in this bank and the
  queue's dequeue credit is at least two. Such a pick leaves the bank's
  pointer where it was.

A picked descriptor is valid on the east edge two cycles after its pick. When
two leave from one queue, the older is on port 0. When two leave from two
queues, the one from bank 0 is on port 0. When one leaves, it is on port 0.

A single-bit error in a queue word is corrected and counted. A double-bit error
(an uncorrectable word) is counted in ``ECC_UNCORR`` and ``STATUS`` bit 7, and
the descriptor is sent with ``dscN_err`` high, so that the switch core discards
it and returns its credit (see `East edge`_). It still takes its dequeue credit
and frees its row and its pin count.

Latency
-------

Without contention a header accepted in cycle 0 gives a descriptor valid in
cycle 13, or a completion valid in cycle 13, which is the bound.

Registers
=========

Addresses are byte addresses of 32-bit words. Bits not listed read 0 and are
ignored on write. An address not listed is answered with SLVERR, and reads 0.
A write to a read-only register is answered OKAY and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x50420100``
     - block ID, bits 7:0 are the revision (0 base, 1 final)
   * - ``0x0004``
     - ``PORT_ID``
     - RW
     - 0
     - bits 11:0, this port's ID, used as SPID and completer ID
   * - ``0x0008``
     - ``ECC_INJECT``
     - RW
     - 0
     - bits 1:0 for lane 0, bits 3:2 for lane 1. 1 flips data bit 0 of the
       first word of the lane's next queue write, 2 flips data bits 0 and 1.
       Each field clears itself after that write.
   * - ``0x000C``
     - ``STATUS``
     - W1C
     - 0
     - bit ``c-1`` is set by a completion with error code ``c`` (1 to 6), bit 6
       by a corrected ECC error, bit 7 by an uncorrectable one
   * - ``0x0010`` to ``0x0024``
     - ``ERR_COUNT[c]``
     - RW
     - 0
     - ``0x0010 + 4*(c-1)``, completions with error code ``c``, both lanes,
       16 bits, saturating. A write clears the bytes whose strobe is set.
   * - ``0x0028``
     - ``ECC_CORR``
     - RW
     - 0
     - descriptors with a corrected queue word, 16 bits, saturating. A
       write clears the bytes whose strobe is set.
   * - ``0x002C``
     - ``ECC_UNCORR``
     - RW
     - 0
     - descriptors with an uncorrectable queue word, 16 bits, saturating.
       A write clears the bytes whose strobe is set.
   * - ``0x0030``
     - ``PINNED``
     - RO
     - 0
     - bits 5:0, pinning-table entries in use (0 to 32)
   * - ``0x0100`` to ``0x017C``
     - ``CREDIT[q]``
     - RO
     - ``CREDIT_INIT``
     - ``0x0100 + 4*q`` with ``q = 2*port + cls``, bits 4:0, dequeue credit
   * - ``0x0180`` to ``0x01FC``
     - ``HOP_CREDIT[q]``
     - RO
     - ``CREDIT_INIT``
     - ``0x0180 + 4*q``, hop credit, two's complement in bits 5:0 and
       sign-extended to bit 31
   * - ``0x0200`` to ``0x027C``
     - ``QUEUE[q]``
     - RO
     - 0
     - ``0x0200 + 4*q``, bits 3:0, descriptors in queue ``q`` (0 to 8)
   * - ``0x1000`` to ``0x17FC``
     - windows
     - RW
     - 0
     - ``0x1000 + 0x400*lane + 0x10*w``: ``+0x0 BASE``, ``+0x4 TARGET``,
       ``+0x8 MASK`` (bits 7:0). ``+0xC`` and windows at or above
       ``NUM_WINDOWS`` answer SLVERR.
   * - ``0x4000`` to ``0x47FC``
     - ``SEG[i]``
     - RW
     - none
     - ``0x4000 + 4*i``, segment entry ``i``
   * - ``0x6000`` to ``0x67FC``
     - ``TGT[r]``
     - RW
     - none
     - ``0x6000 + 8*r``: ``+0x0`` bits 31:0, ``+0x4`` bits 63:32 of row ``r``
   * - ``0x8000`` to ``0x87FC``
     - ``ROUTE[r]``
     - RW
     - none
     - ``0x8000 + 8*r``: ``+0x0`` bits 31:0, ``+0x4`` bits 63:32 of entry ``r``

Tables
------

The segment, target and routing tables have one copy in each lane. A write goes
to both copies, and a read returns lane 0's copy. Their contents are unknown
after power-up and are not changed by either reset. A write to the low word of
a 64-bit table row only stages it in a register of that table, and takes no
lookup slot. A write to the high word writes the whole row, from the staged low
word and the written high word. Write the low word first. A read of either word
reads the table row itself, never the staged word, so a 64-bit row is read as
two separate accesses, each taking its own lookup slot.

A table access takes one lookup slot in each lane. Each lane holds its ready
(``ing0_ready``, ``ing1_ready``) low for one cycle, its first cycle not held by
a waiting head, so the two lanes' empty slots may fall in different cycles. The
access is made in each lane's copy when that lane's empty slot passes the
table. Headers accepted before the empty slot see the table as it was, and
headers accepted after it see the write. While a lane is held by a waiting
head, a table access waits.

Windows
-------

Window registers are flip-flops and are written at once, with no lookup slot.
A header that is in the window stage while its window is written can see each
of the three words either before or after the write. To change a window safely,
write ``MASK`` to 0 first, then ``BASE`` and ``TARGET``, then the new ``MASK``.

Counters and status
-------------------

The state registers ``PINNED``, ``CREDIT``, ``HOP_CREDIT`` and ``QUEUE`` return
the value of one cycle within the read access. A returned credit is counted
from the cycle in which it can be used. A descriptor counts in ``QUEUE`` from
the cycle after its grant to the cycle of its pick.

Error counters count completions as they leave hop selection. A descriptor
counts in ``ECC_CORR`` or ``ECC_UNCORR``, and sets ``STATUS`` bit 6 or 7, from
the second cycle after the cycle in which it is presented. When a counter
write and an increment fall in the same cycle, the write wins. When a
``STATUS`` write-one-to-clear and a new event for the same bit fall in the
same cycle, the bit stays set.

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n``
     - headers in flight, completion buffers, descriptors in the queues,
       dequeue and hop credits (to ``CREDIT_INIT``), the pinning table,
       ``PORT_ID``,
       ``ECC_INJECT``, ``STATUS``, the counters and all window registers
     - table contents
   * - ``aresetn``
     - the AXI4-Lite slave state and any transfer in progress
     - everything else. Decoding goes on with the configuration it has.

"In reset" below means, for ``rst_n``, from the cycle in which the core shows
its reset state to the last cycle before it can take a transfer again, and for
``aresetn`` from ``aclk`` cycle 4 after the pin falls to cycle 3 after it rises
(see `Clocks and resets`_). A transfer that a port takes before that is part of
the traffic that the reset cuts off.

While the core is in reset no port accepts anything: ``ing0_ready``,
``ing1_ready``, ``cpl0_valid``, ``cpl1_valid``, ``dsc0_valid`` and
``dsc1_valid`` are low, ``crdN`` is ignored, and ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low. An AXI4-Lite transfer that has been
fully received when the core enters reset is answered with SLVERR once the
core is out of reset, and a write in it may or may not have taken effect. A
write of which only the address or only the data has been taken when the core
enters reset completes normally after the reset.

While the AXI4-Lite port is in reset ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low. A write whose
address and data have both been taken by the end of cycle 1 after ``aresetn``
falls is handed to the core. A write that still lacks its address or its data
at the end of cycle 1 writes nothing. A write or read
already handed to the core completes there, and its response is dropped.

A core reset drops every descriptor in the queues and in flight without
presenting it, and frees every row and pinning entry. The switch core must drop
this port's buffered descriptors and its pending credit returns on the same
reset, since both credit counters restart at ``CREDIT_INIT``.

Ports and resources that meet
=============================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two heads on one hop credit
     - the older takes one first, and an unpinned younger head takes the next
       only if the counter held two
   * - two heads into one queue
     - each lane takes a row in its own bank, and the older leaves the queue
       first
   * - two heads on one routing entry
     - the older pins the entry, and the younger follows that pinning in the
       same cycle as a pinned head, or waits if the older waits
   * - two heads that both need a new pinning entry
     - the older takes the lowest free entry and the younger the next, or waits
       if there is none
   * - a grant and a pick on one pinning entry, queue or bank in one cycle
     - both apply
   * - a grant in cycle ``t`` and a pick of the same queue
     - the descriptor can be picked from cycle ``t+1``
   * - two picks from one queue in one cycle
     - the older descriptor is on port 0
   * - picks of two queues that ask one bank
     - round robin within the bank (see `Queues`_)
   * - a credit return and a take or pick on one counter in one cycle
     - both apply. The returned credit is not usable before cycle ``k+3``.
   * - two credit returns on one counter in one cycle
     - both count
   * - a table write and a lookup of the same entry
     - ordered by the lookup slot (see `Tables`_)
   * - a window write and a lookup of the same window
     - order free, word by word (see `Windows`_)
   * - a register write and an event on the same counter or status bit
     - see `Counters and status`_
