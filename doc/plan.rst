=========================
Guthrie-PBR decoder: plan
=========================

``pbr_decoder`` is the port-based-routing edge decoder of a CXL 3 fabric switch
with sixteen x16 ports, one instance per port. Two header lanes arrive from the
port's flit unpacker. Each header is decoded to a destination port ID (DPID),
given an egress link that holds credit, rewritten to port-based form and queued
by egress port and message class until it is presented to the switch core on
the east edge. We build it in ASAP7 at 1.0 GHz as one flat level of about
66,000 placed cells and 14 SRAM macros, in two revisions (``base`` and
``final``) that share one outline.

What is seen at the ports and registers is specified in "Guthrie-PBR decoder:
ports and registers". This plan gives the structure, the timing, the clocking
and the floorplan behind it. The block stays one flat level because it is small
for a partition, the two lanes meet in hop selection every cycle, and the final
revision then changes one netlist inside a frozen floorplan.

Units
=====

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - per
     - contents
   * - ingress
     - ``pbr_ingress``
     - lane
     - accept register, field split, four copies of the address for the window
       fanout
   * - window match
     - ``pbr_window_match``
     - lane
     - ``NUM_WINDOWS`` windows (base, segment mask, target base) compared in
       parallel, and the hard-wired management window
   * - segment lookup
     - ``pbr_segment_lookup``
     - lane
     - 512 x 32 table in two macros (index bit 8 picks the macro), parity,
       interleave select
   * - target lookup
     - ``pbr_target_lookup``
     - lane
     - 256 x 64 table, four 16-bit DPID slots a row
   * - route lookup
     - ``pbr_route_lookup``
     - lane
     - 256 x 64 table indexed by DPID[11:4], up to four candidate ports
   * - header convert
     - ``pbr_header_convert``
     - lane
     - port-based header with SPID and DPID
   * - hop select
     - ``pbr_hop_select``
     - block
     - head and skid registers, age order, 32 credit counters, list of
       outstanding descriptors, completion credits
   * - queue manager
     - ``pbr_queue_manager``
     - block
     - 32 queues in two banks, order FIFO, scheduler, SEC-DED, east output
       registers
   * - error completion
     - ``pbr_error_cpl``
     - lane
     - transport to the west edge and the two-entry completion buffer
   * - configuration
     - ``pbr_cfg_axil``, ``pbr_cfg_regs``
     - block
     - AXI4-Lite slave on ``aclk``, registers, window and table access on
       ``clk``
   * - wrappers
     - ``pbr_sram_256x32``, ``pbr_sram_256x64``, ``pbr_rf_128x64``,
       ``pbr_clock_gate``, ``pbr_sync``
     -
     - every macro, clock gate and synchronizer

``pbr_lane`` holds one lane's units with its four table macros and is
instantiated twice. The parameters are ``NUM_WINDOWS`` (windows a lane, 8 to 24
accepted, 8 in this build) and ``CREDIT_INIT`` (16 in release 1.0, 20 from
release 1.1).

The window compare follows the page table entries with valid parts in "MMNoC:
Embedding Memory Management Units into Network-on-Chip for Lightweight Embedded
Systems", section III-C. Its fixed entry for the configuration address becomes
our management window, which matches before any register is written.

Pipeline
========

Cycle k is the logic between clock edges k and k+1. The table counts from the
edge that takes the header (edge 0), which ends the cycle in which the ports
specification counts it as accepted, and the header is in the ingress register
during cycle 0. A macro samples the address prepared in one cycle at the end of
that cycle and delivers its data in the next.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - field split, address copied to four flop groups of four windows each
   * - 1
     - masked compare of every window against its copy of the address
   * - 2
     - lowest matching window, fabric address, segment index to the macro
   * - 3
     - segment macro read, with the address residues for every granularity
       computed beside it
   * - 4
     - segment parity and checks, interleave way, target slot to the macro
   * - 5
     - target macro read
   * - 6
     - slot parity, DPID select, routing index to the macro
   * - 7
     - routing macro read
   * - 8
     - routing parity, candidate list, pinning looked up in the list of
       outstanding descriptors, hop-select precomputation
   * - 9
     - hop selection for both lanes
   * - 10
     - SEC-DED encode, queue write, dequeue pick that includes this cycle's
       writes
   * - 11
     - queue read through the bypass, SEC-DED correct, east output register
   * - 12
     - descriptor valid on ``dsc0`` or ``dsc1``

In the count of the ports specification, which starts at the cycle of
acceptance, table cycle 12 is cycle 13. Without contention the descriptor or
the completion is therefore valid in cycle 13, which is the bound. The
testbench measures 13 on the RTL (``+test=latency``). The figure of 12 that it
prints counts from the edge that takes the header.
Every macro cycle has the read (0.218 ns in the kit's typical view, 0.240 ns
with the 10% derate) and the wire to the next register, so the checks on the
read word go in the following cycle. Cycle 11 is the exception. There the
register file read, the bypass multiplexer and about ten levels of SEC-DED
correction share one cycle (about 0.6 ns, estimate) so that the output register
loads at edge 12.

A header whose window misses, or whose table entry fails parity or is invalid,
is marked at the stage that finds it and carried to hop selection, which is its
only exit. There it becomes a decode-error completion in acceptance order, at
most one a lane and cycle. The completion is pushed at edge 10, crosses to the
west edge in one transport register, and is valid from the head of the
two-entry completion buffer in cycle 12. A full completion buffer stops its lane
like a missing credit.

The management window has the highest priority, skips the segment and target
tables and goes to egress port 0. A table access from configuration takes one
lookup slot. Both lanes' ``ready`` go low for one cycle, and the access is made
on each lane's macro when that empty slot passes it. The sustained workload runs
without configuration traffic.

Hop selection
=============

One cycle serves both lane heads, the older first. For each it finds whether
its routing entry is pinned, checks hop credit and a free queue row on the
pinned port or on each candidate, takes one hop credit and one row, and enters
or counts the entry in the pinning table. The same cycle merges up to two
returned credits and the rows and pin counts freed by up to two picks. The
younger head sees all effects of the older in that cycle. The cycle must not
be split, because a split would give one credit, row or table entry twice.

Until the first full pass the switch core's credits were spent here and no
queue ever held a descriptor past the cycle of its write (R14). The credits now
go to the dequeue, and hop selection chooses by a hop credit that counts the
queued descriptors against them, so a pinned flow can wait in its queue while
new flows avoid a port without credit (R29).

- Age order. Within one cycle of acceptance lane 0 is older. A younger head
  passes an older head that waits only when that head is the one older header
  of the other lane still before hop selection and its routing entry is a
  different one. Otherwise the younger head waits too. This keeps one flow in
  order across the lanes and keeps either lane from starving the other. A
  first rule compared the younger head with the other lane's head alone and
  let it pass a second older header behind that head, which can belong to the
  younger head's own flow (R23, and the first counterexample in "Model
  checking of hop selection and queues"). Each lane keeps a FIFO with one value
  a header in flight, the count of older headers of the other lane that have
  not left hop selection, and the head's value is decoded into "none" and
  "exactly one" flags a cycle ahead. The rule holds whatever makes the older
  head wait, a full queue included (R30).
- Cost of the age rule. Under load a lane holds several headers, so a head
  that waits for a port without credit or a full queue holds the other lane as
  well within a few cycles. The integration notes say so.
- Grant order. Hop selection passes the bank and the lane order of each grant
  to the queue manager, so the older of two descriptors of one cycle for one
  queue leaves first, on ``dsc0`` (R13).
- Stalls. A head that finds no credit or row, a pinned head without a free row,
  a head that needs a pinning entry while the table is full, or a decode error
  that finds no free entry in its completion buffer, waits. The stall is
  registered and freezes its lane one cycle later through the stage clock
  gates. One skid entry a lane in front of hop selection takes the header that
  arrives in between, and ``ingN_ready`` is loaded from the same decision. A
  frozen macro stage keeps ``ce_in`` high on its held address, because the
  kit's models drive X after an edge with ``ce_in`` low.
- Hop credits. 32 signed counters (16 ports by 2 classes), reset to
  ``CREDIT_INIT``. A grant takes one, pinned or not, and a return adds one. A
  counter holds the core's credit less the descriptors granted and not
  returned, at least -8 (eight queued and ``CREDIT_INIT`` on their way back),
  so six bits suffice. An unpinned head needs one, the younger head two
  when the older took the same counter.
- Queue rows. Each queue owns four rows in each bank, and hop selection counts
  the rows in use for each queue and bank (0 to 4), added at a grant and taken
  off one cycle after the pick, when the pick reaches it from the queue
  manager. While both lanes have a head, lane L writes bank L, so two grants
  never meet on one bank's rows. A head whose other lane has no head (a
  registered flag) may take the other bank when its own is full, so one lane
  alone fills all eight rows (R32).
- Pinning. A table of 32 entries holds the routing index, the port and the
  count of descriptors between grant and pick of each pinned routing entry. A
  count for each of the 256 routing entries would cost about 20,000 cells
  (R31). Each queue row carries the number of its table entry in a register
  beside it, and the pick takes the count down from that copy, never from the
  store word, so an uncorrectable word cannot disturb the pinning. Nothing is
  numbered in sequence, so nothing can alias (R15). A count reaches at most 16
  (the eight rows of each of the two classes of the pinned port), so five
  bits suffice.
- Table bound. 32 entries cover 32 flows with descriptors waiting at once.
  Each entry needs at least one queued descriptor, so the table is full only
  when 32 or more rows are taken by 32 different flows. A new flow then waits
  until one entry's last descriptor leaves, which needs a dequeue credit on
  its port. A queue keeps draining as long as its port returns credit, so the
  wait ends unless every pinned port is withheld. The pipeline model checks it
  with a table of two entries.
- Refresh. The head and the header behind it (skid entry or stage 8) look their
  routing entry up in the table, and their candidates' hop credits and rows,
  again every cycle, frozen or not, with that cycle's picks applied exactly.
  That cycle's grants reach them through the compares between the two lanes
  (R5).

Credit loops
------------

A descriptor granted in cycle t is picked in cycle t+1 at the earliest and is
on the east pins two cycles after its pick. The switch core returns its credit
``d`` cycles after that, in cycle k. The return is registered at the pin and
once more before the counters, and a counter holding it can be read in cycle
k+3, at the dequeue and at hop selection alike.

- At the dequeue a credit picked in cycle p is on the pins in p+2, back in
  p+2+d and usable in p+5+d, so one credit serves one descriptor every 5 + d
  cycles.
- At hop selection a credit taken in cycle t comes back at the earliest in
  t+3+d and is usable in t+6+d, one header every 6 + d cycles.

For two descriptors a cycle into one port and class the counters must hold

    ``CREDIT_INIT`` >= 2 (5 + d) at the dequeue, and >= 2 (6 + d) for unpinned headers at hop selection

.. list-table::
   :header-rows: 1

   * - d
     - dequeue
     - hop selection
   * - 0
     - 10
     - 12
   * - 1
     - 12
     - 14
   * - 2
     - 14
     - 16
   * - 3
     - 16
     - 18
   * - 4
     - 18
     - 20

In release 1.0 the reset value of 16 covers d <= 3 at the dequeue and d <= 2
for unpinned headers. A pinned flow does not need a hop credit, so a single
flow into one queue keeps two a cycle up to d = 3 as long as its entry stays
pinned. With a longer delay one port and class gets ``CREDIT_INIT`` / (5 + d)
descriptors a cycle. From release 1.1 the reset value is 20, which covers
d <= 4 at both counters (see "Release 1.1").

The counters must hold ``CREDIT_INIT`` plus one cycle's returns. A dequeue
counter is never above ``CREDIT_INIT``, because it only gets back what it
gave, so five bits allow up to 31. A hop-selection counter is signed, because
pinned headers take queue rows without a hop credit, and it goes down to -8
(eight rows of a queue) and up to ``CREDIT_INIT`` plus the two returns of one
cycle, 22 at 20, inside the six-bit range of -32 to 31.

Loop depth
----------

The loop runs from the registered counters, flags and heads back to them. We
keep an "at least one" and an "at least two" flag beside each counter as
registers, so that the loop starts from flags rather than from a compare on the
counter. Counted in levels of two- to four-input gates:

.. list-table::
   :header-rows: 1

   * - step
     - levels
   * - heads ordered by age (age state registered)
     - 1
   * - credit flags of five ports a head (32-to-1 AND-OR on one-hot vectors)
     - 3
   * - older head's choice (pinned port, else the lowest candidate with
       credit)
     - 3
   * - older head's effect on each younger candidate (choice AND
       counter-equality matrix)
     - 2
   * - younger flag, "at least one" or "at least two"
     - 1
   * - younger head's choice, with the same-entry rule
     - 3
   * - take vectors of 32 counters
     - 2
   * - counter and flag next state (select among precomputed values)
     - 2
   * - total logic
     - 17
   * - fanout to 32 counters and the four list entries
     - 3 to 4

This count was made before the RTL. As built, cycle 8 precomputes for each
header the "at least one" and "at least two" flags of its four candidates, which
of them its pinning allows, and its error and completion needs, and these are
registered with the head, so the second step of the table moves into cycle 8.
Cycle 9 computes off the critical path, in parallel, the counter plus its
returned credits (0, 1 or 2, decoded between the two credit registers) and the
same flags for the headers that come next. The port-equality matrix and the
routing-index equality of the two heads are registered with the heads.

At the slow corner a small gate with a fanout of two to four takes about 30 ps
(NAND2 from the kit's SS Liberty, LVT and RVT). The period leaves about 0.80 ns
after clock-to-output (about 0.10 ns), setup (about 0.035 ns), the 30 ps setup
uncertainty and the 5% derate. About 21 levels take about 0.63 ns, so some
0.15 ns remain for wire and skew inside the hop-selection area (estimate). The
SLVT share of the block (at most 35% of cells) goes to this loop first. After
placement of the frozen RTL the worst path into hop selection has 28.1 ps of
slack at the slow corner with ideal clocks, and SLVT takes 0.4% of the cells
(r09). Before the queue change, on the first outline, the loop had 58.4 ps with
0.1% SLVT (r02).

Queue manager
=============

A bank is 128 rows of 192 bits, three 64-bit macros wide, and a row holds one
descriptor as three SEC-DED words of 56 data bits. Each of the 32 queues owns
four rows in each bank and uses them as a ring. A bank order FIFO for each queue
(eight bits) records which bank holds each of its descriptors in grant order,
so the queue's oldest descriptor and the next are known without a search.

The queue manager holds the switch core's credits: 32 dequeue credits of five
bits, taken by a pick and returned on ``crd0`` and ``crd1``. Each cycle the
scheduler sends up to two descriptors, at most one from each bank:

- A queue asks bank b when its oldest descriptor lies there and it holds a
  dequeue credit. This cycle's enqueues count, so an uncontended descriptor is
  picked in the cycle its row is written.
- Each bank has a round-robin arbiter over the 32 queues, with a pointer that
  moves past the queue it picked. Round robin in each bank is enough for
  fairness, since every queue that asks is served within 32 picks of its bank.
- A bank that no queue asks sends the second descriptor of the queue picked by
  the other bank, when it lies in this bank and the queue holds two credits. A
  single flow on both lanes alternates the banks, so it drains two a cycle.
- A pick is reported to hop selection one cycle later with its queue, bank and
  pinning entry, which frees the row and takes the pin count down.

A descriptor picked in the cycle its row is written is read through the
registered write words, because the register file returns the old word on a
same-edge read (R27). A descriptor that waits is read from the macros and
corrected by SEC-DED, which is the normal path under congestion. An
uncorrectable word leaves with ``dscN_err``, and its port and class come from
the queue number, so it still spends its credit and frees its row and pin count
(R28). ``ECC_INJECT`` flips bits of the encoded word before it splits into the
macro write data and the bypass register, so both paths see it (R22).

Memories
========

.. list-table::
   :header-rows: 1

   * - table
     - macros
     - kit macro
     - size each (um)
     - protection
   * - segment
     - 4 (2 a lane)
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - parity
   * - target
     - 2 (1 a lane)
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - parity
   * - routing
     - 2 (1 a lane)
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - parity
   * - queue store
     - 6 (two banks of 3)
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - SEC-DED

The macros' Liberty views are typical only, so the figures that rest on them
are estimates, and the macros are timed with the 10% derate of sign-off. Their
signal and supply pins are all on M4 along the left edge, and they obstruct M1
to M4 only. Each timed input needs 50 ps of hold. The register file's write
mask is tied high.

Clocks
======

- ``clk`` (1.0 GHz) drives everything except the AXI4-Lite port registers,
  which run on ``aclk`` (500 MHz).
- ``aclk`` is divided outside the block from the source of ``clk`` and enters as
  its own port. Each of its rising edges coincides with a rising edge of
  ``clk``. The two are related clocks, and the crossing between them is an
  ordinary timed path of one ``clk`` period in both directions.
- The tree builder does not balance the two clocks against each other, so the
  flow balances their insertion delays and reports both (about 0.3 ns,
  estimate).
- The SRAM clock pins are joined to the register tree, so that each macro is
  clocked with the registers that drive it and that capture its data.
- ``pbr_clock_gate`` is an integrated clock gate with its test enable on
  ``scan_en``. It gates the window and table-control registers and the pipeline
  stages by valid, and it opens while its domain's reset is asserted.

Clock tree
==========

The block has two clock ports on the north edge, at the west end of the pin
span between lane 0's tables and queue bank 0 (``clk`` at x = 119.05 um and
``aclk`` at 119.12 um, r09). The farthest ``clk`` sinks, the ingress registers
in the west column, lie about 250 um (Manhattan) from the port (251 um in r09).
The tree is built at the slow corner on placement estimates, with clock wires
taken as M5 (19 ohm/um, 0.17 fF/um).

This plan for the tree was worked out on the base RTL before the queue change
and its first outline of 196.02 x 130.68 um (runs r04 to r06), and the figures
below that name no run come from there. In that RTL ``clk`` reached 9,828
flip-flops, the 20 SRAM clock pins and 180 clock gates, and ``aclk`` the 116
flip-flops of the AXI4-Lite port and 4 clock gates.

Insertion
---------

Insertion matters here less for its own sake than for the derated spread that
comes with it. Sign-off derates cells and nets by 5% early and late, and a port
path gets no credit for common clock path between the register that the port
budget counts from (``-reference_pin``) and the register that captures. On a
port path each of the two registers therefore loses its own late-minus-early
arrival, which we call its spread. The scan inputs are the tightest case. With
a functional budget of b ps of the 1,000 ps period and a minimum of 0, setup
and hold slack on one path add up to

    1000 - b - 0 - 30 - 10 - t_setup - t_hold - s_ref - s_capture

where 30 and 10 ps are the uncertainties and s is the spread. The path delay
only shifts slack between the two, so this sum is the window that hold repair
has to work in. On the tree of r05, with b = 800 and read at the typical corner (``clk`` mean
insertion 322.7 ps):

.. list-table::
   :header-rows: 1

   * - term (typical corner, r05 tree)
     - ps
   * - SI setup / hold (SDFHx1)
     - 18.7 / 12.6
   * - spread at the reference register
     - 47.9
   * - spread at the chain head
     - 64.1
   * - window (setup + hold slack)
     - 16.1 (66.0 and -49.9)

The spread runs at 15 to 20% of a register's insertion, more than the 10% of
the derates alone because early and late slews differ too. At the slow corner
the same tree (447.7 ps) leaves no window: sign-off read -46.4 ps of hold and
+2.0 ps of setup on the chain heads of r05. For a window of at least 20 ps at
the slow corner, with about 40 ps of SI setup and hold there, the two spreads
may take at most 100 ps together, which bounds the insertion at the slow corner
to about 280 to 300 ps. The same spread costs hold on every path between
registers whose clock paths part near the root, so it also sets the number of
hold buffers.

The window of one corner is not the whole story. Sign-off checks hold at the
fast corner as well, where an unrepaired chain head reads about 10 ps less
hold than at the slow corner, and the delay that repair adds for it costs setup
at the slow corner. A delay cell reads 0.55 of its slow-corner delay at the fast corner
(HB1xp67 and BUFx2, RVT), so a head closes only if

    setup_SS >= max(-hold_SS, -hold_TT / 0.73, -hold_FF / 0.55)

and the fast-corner hold binds on every head. We call the difference of the
two sides the head's shortfall, in picoseconds of slow-corner setup. Hold
repair in the flow sees both corners and stops there (RSZ-0064).

Skew
----

- Registers on port paths lie within 30 ps of their clock's mean at every
  corner (sign-off allows 5% of the period or 30 ps on ASAP7; we take 30).
- The two clocks' means at the port registers lie within 30 ps of each other at
  both corners (the project's own ``port-clocks`` check), because the crossings
  are timed in one ``clk`` period. ``aclk`` has a small tree, so it gets a chain
  of buffers at its pin. The ``clk`` tree reads 0.65 of its slow-corner
  insertion at the fast corner, a chain of RVT BUFx4 0.54 and of LVT BUFx4 0.61,
  and SLVT BUFx24 0.66 to 0.68. With RVT the difference of the two means moved
  by 33 ps between the corners, with LVT by 32 ps, and with SLVT BUFx24 by
  21 ps. The chain is therefore built of SLVT BUFx24 in the hold step, which
  has both corners loaded, and is as long as keeps the worse corner closest to
  balance, on the port registers as the ``port-clocks`` check finds them. The
  check reads the extraction of the routed block, where the ``clk`` tree's long
  wires come out faster than on the placement estimate and ``aclk``'s chain and
  short tree do not: ``clk - aclk`` moved by -8 to -12 ps at the slow corner and
  by -5 to -8 ps at the fast one, and the chain allows -10 and -7 ps for it.
- A leaf is a tree buffer or a clock gate that drives clock pins. Leaves that
  come out more than 18 ps before the mean plus 5 ps get a BUFx4 ahead of them
  (30 to 37 ps each at the slow corner). Leaves that come out late cannot be
  made earlier, except leaves of port registers, which move up one level when
  they are more than 18 ps late and are then left alone. Their lateness grows
  by about a quarter from the estimate to the fast corner at global route, and
  with the earlier limit of 30 ps a port register read +37.3 ps there. The
  builder balances the gates against the free registers' leaves without the
  gates' own delay, so the free leaves come out late and about 70% of the
  registers, behind gates, set the mean. The target therefore lies only 5 ps
  above it (25 ps when the builder's late branches were the gated ones).
- After the leaf trim, a port register more than 15 ps from its clock's mean
  moves alone onto the equivalent leaf (a free leaf of its clock, or a copy of
  its own clock gate) that arrives closest to the mean, first within 25 um and
  then, for those still outside, within 50 um, at most two registers to a leaf
  in a round. A move after which the register, with its new wire, lies no
  closer to the mean goes back, and that register stays. A port register
  still more than 18 ps early then gets a BUFx4 of its own ahead of its clock
  pin (30 to 37 ps at the slow corner), kept only where the register then lies
  closer to the mean.

Leaf slew
---------

Sign-off allows 60 ps at the clock pins at the typical corner. The routed tree
of r05 read up to 131 ps where the placement estimate read less on most pins,
so the tree is built for 45 ps at the typical corner. On a leaf that its driver
limits, the slew at the slow corner is about 1.25 times that at the typical
corner, so the tree step holds every clock pin to 60 ps at the slow corner. The limit binds through the wire:
on r05 every pin over 60 ps sat on a leaf net of 50 to 140 um half perimeter,
while a BUFx12 with 20 fF of load drives about 23 ps.

Leaves
------

An SDFHx1 clock pin is 0.45 fF. A leaf of 20 registers within 20 um carries
9 fF of pins and about 10 fF of wire, and its wire adds under 1 ps of RC, so the
driver sets the slew.

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - leaf size, span
     - 20 registers, 20 um
     - about 20 fF a leaf, slew set by the driver
   * - clock gate copies
     - at most 20 registers within 20 um each, ICGx3 up to 6 registers,
       else ICGx5
     - each copy is a leaf and drives its registers directly (see below)
   * - gate clusters in the tree above the gates
     - 8 gates within 20 um
     - with the builder's default (4 within 84 um) the gates' clock pins lay
       113 ps apart
   * - buffers
     - BUFx12f, BUFx16f, BUFx24 (LVT); root BUFx24 (LVT), and one more at the
       ``clk`` pin
     - lower insertion, and with it less spread; the pin's own driver saw
       26 fF of wire to the builder's root (59 to 68 ps at the slow corner)
   * - slew at the clock pins, slow corner
     - 60 ps
     - 45 ps at the typical corner
   * - SRAM clock buffer
     - at the macro pin
     - its wire had broken the slew limit at the leaf

Clock gates
-----------

The 18 pipeline-stage gates each drive 138 to 235 registers spread over up to
100 x 50 um, and placement leaves each gate in the band between the tables, up
to 100 um from its registers' centre. Before the tree is built, the registers of
each gate are cut in halves along the longer side until every group is a leaf
(at most 20 registers within 20 um), and each group gets its own copy of the
gate at its centre. 121 gates got 644 more copies, 824 gates in all (58 of 86
gates and 497 copies, 583 in all, on the frozen RTL in r09). The copies share
the gate's enable and test enable, whose nets are buffered before the tree.
Sign-off's equivalence check proves clock gates as enables, so the copies need
no entry.

A copy drives its registers directly. The builder would put a tree of two
buffer levels under every gate net, and then delay the free registers' branches
to match them, which cost about 65 ps of insertion on every register and most
of the 1,000 trim buffers. The gate nets are marked special while the builder
runs, which makes it skip them (CTS-0116), and the mark is taken off again
right after.

Scan order
----------

The chains are stitched before the tree. Each chain takes a wedge of the core
seen from the scan pins and walks out and back through rings of 6 um, in tiles
of about 6 um. In a tile, the flops of one clock net (one gate or the free
clock) follow each other, so that a shift path mostly stays on one leaf, where
it needs no hold delay. The head of each chain is the ``clk`` flop nearest to
its ``scan_in`` pin and the tail the one nearest to its ``scan_out`` pin.

A head on the free clock would be spared a gate's delay and spread, but no flop
on the free clock lies within 40 um of a scan pin in its chain's wedge (the
pins sit beside lane 0's tables, among the stage registers), and one 100 to
200 um away costs its data wire's derate instead. The heads stay the nearest
``clk`` flops, 2 to 16 um from their pins (2.7 to 18.3 um in r09), all behind
clock gates. With the
copies driving their registers directly, a gated head is one gate deep like a
free register is one leaf deep, and the heads' spreads came out 2 to 6 ps above
the mean spread of all registers.

Scan-input budget
-----------------

The window above closes at the slow corner with the tree as built, but sign-off
checks hold at the fast corner too, and the delay that repair adds for it costs
slow-corner setup at 1 / 0.55 the rate. At global route of the base RTL before
the queue change the worst chain head was 28.6 ps of slow-corner setup short
with the north edge's budget of 800 ps, and 37.7 ps with the flow's 5 ps of
hold margin. The hold side cannot move, because the shift mode checks the same
hold on the same heads with the tester's minimum of 0. In functional mode
``scan_en`` is 0, so ``scan_in`` reaches only scan inputs that the scan
multiplexer does not select, and its functional timing protects no state. We
therefore budget ``scan_in`` at 700 ps in the functional mode, which leaves
about 60 ps for the heads beyond the shortfall, and the integration notes ask
the chip to keep the scan pins static outside shift.

Resets and modes
================

Both resets pass through ``pbr_sync`` for assertion and release, two flops deep:
``rst_n`` on ``clk``, ``aresetn`` on ``aclk``. Registers use synchronous reset,
because no ASAP7 scan flop has an asynchronous reset. With the gates open in
reset, one clock edge in reset sets all registers. With ``test_mode`` high the
reset pins act directly. The core reset is the ``rst_n`` synchronizer's output
taken again by one register on ``aclk``, and the AXI4-Lite slave reads that
same reset, so that both see one reset, which starts and ends at an ``aclk``
edge. The slave's readies already fall with the synchronizer's output, one
``aclk`` cycle before the core shows its reset state, so that no AXI4-Lite
transfer is taken in an ``aclk`` cycle that ends in a ``clk`` cycle of the core
reset (the cycles are given in the ports specification under "Clocks and
resets"). What each reset clears is given in the ports specification under
Resets.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``aclk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.0 ns
     - 2.0 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns, with every ``clk`` pulse
     - 1
     - 1

Scan
====

The flow inserts full scan in 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``. With 10,492 scan flip-flops (r09) a chain is 655 or 656
long, 6.56 us a load at 100 MHz. A lockup latch is
placed wherever a chain passes from ``clk`` to ``aclk`` registers or back. The
synchronizer flops clear asynchronously and stay out of the chains, and no chain
ends on the first stage of a synchronizer. ``scan_en`` is left free in the
flow's constraints, so that the shift paths get hold repair.

Floorplan
=========

Outline
-------

The die is 3:2 with a margin of 1.08 um (four rows) to the core on every side.
The floorplan script sizes the core from the netlist it is given. The standard
cells are to fill 50% of the rows that the macro rows leave, and a macro row is
counted with its channels and halos. Scan replacement comes after the
floorplan, so each flop that will get a scan twin is counted at the twin's size.
For the base netlist of r07, which gave the frozen outline:

    cells: 7,951.3 in the netlist + 764.9 for the scan twins = 8,716.2 um2

    table rows: 2 x (74.16 + 2 x 1.08) x (42.0 + 1.08) = 6,575.7 um2

    queue banks: 2 x (49.08 + 1.08) x (33.6 + 1.08) = 3,479.1 um2

    core: 8,716.2 / 0.50 + 6,575.7 + 3,479.1 = 27,487.2 um2

The row lengths include the channels (`Macros`_). A table row has a halo at
both ends and a queue bank at its west end only, because its east end is the
core edge. Each row also has a halo along the side that faces the middle of the
die. With a die height h, (1.5 h - 2.16)(h - 2.16) = 27,487.2 gives
h = 137.17 um, or 500.0 rows in the core. The row count is rounded up to 4
modulo 8, so that macros flush with the north and with the south core edge both
have their M4 pins on track. That gives 508 rows. The width is 1.5 times the
height, which always comes to whole sites.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - rows
     - 508 of 0.27 um
   * - die
     - 208.98 x 139.32 um
   * - core
     - 206.82 x 137.16 um = 28,367.4 um2
   * - core less macro rows with channels and halos
     - 18,312.6 um2
   * - utilization at the floorplan (r07)
     - 8,716.2 / 18,312.6 = 47.6%
   * - utilization after placement (floorplan check, r09)
     - 50.2%, 9,256 um2 of cells in 18,438 um2 of rows outside the channels

The rounding to 508 rows puts the floorplan about 2.4 points below the 50%
target. Placement adds the tap cells and the buffers from repair (9,256 against
8,716.2 um2), and the check divides by the rows outside the channels, so its
figure comes to 50.2%.

Outline at RTL freeze
---------------------

The RTL was first frozen at commit 8d10f8c, with the outline from that base
netlist with scan (run r03): die 196.02 x 130.68 um, core 193.86 x 128.52 um,
47.2% starting utilization. The same steps had given this first outline on the
netlist of r02 (7,025.8 um2 of cells with scan, 476 rows), which placed at
48.8% by the floorplan check. The queue change after the first full pass (see
"Changes after the freeze") grew the block by about 60%, and at
``NUM_WINDOWS`` 8 its base netlist with scan needs 8,716.2 um2 of cells, 58.7%
of the rows of that outline. That is more than three points from 50%, so the
outline was derived again from the new netlist of r07 (`Outline`_), and the RTL
is frozen again with it.

.. list-table::
   :header-rows: 1

   * - figure at RTL freeze
     - first freeze (r03)
     - second freeze (r07)
   * - die width x height
     - 196.02 x 130.68 um
     - 208.98 x 139.32 um
   * - die area
     - 25,615.9 um2
     - 29,115.1 um2
   * - core width x height
     - 193.86 x 128.52 um (24,914.9 um2)
     - 206.82 x 137.16 um (28,367.4 um2)
   * - starting utilization (cells with scan over core less macro rows)
     - 7,019.6 / 14,860.1 = 47.2%
     - 8,716.2 / 18,312.6 = 47.6%

``flow/outline.tcl`` holds the outline of the second freeze, and both revisions
read it through ``OUTLINE``. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``pbr_sync`` synchronizes reset assertion as well as release
     - review finding R25: an asynchronous assertion reached the
       synchronous-reset registers untimed
   * - ``dsc0_err`` and ``dsc1_err`` on the east edge
     - review finding R28: an uncorrectable queue word had no outcome that
       kept both the header and the credit loop safe
   * - the head, skid, pair, age and output fields of hop selection get a
       synchronous reset
     - the four-state reset simulation of the synthesized netlist failed with
       unknown ``dsc*_valid`` and credit counters (R8)
   * - switch-core credits spent at the dequeue, hop credit, queue rows and
       the pinning table (the queue change)
     - review finding R14: no queue held a descriptor past its write, so six
       macros and the pinning loop served no function (R29 to R32 review the
       change)
   * - a register stage on the counter and window reads
     - the routed block of r05 missed setup by 2.5 ps on the window read
       into the AXI4-Lite read data
   * - ``NUM_WINDOWS`` from 24 to 8
     - the queue change added about 28,000 cells, and 8 is the accepted value
       nearest 50,000 placed cells
   * - a younger head does not pass a waiting unpinned older head on one of
       its counters, nor one that waits for a pinning entry (after the second
       freeze)
     - review finding R33 from the model checking of the queue change: a
       pinned flow on one lane could keep an older header of the other lane
       waiting for as long as it flowed

The first three changes kept the first outline. The queue change did not, and
the outline above is the second freeze's. The last change adds a few gates to
hop selection and keeps it.

Macros
------

The lanes run west to east through their tables in lookup order, lane 0 along
the north core edge and lane 1 along the south edge. A macro has its pins on its
west side when upright (R0) and on its east side when mirrored (MY), so two
macros that face each other share one pin channel. The south rows are the mirror
image of the north rows about the horizontal centre line (MX and R180). Every
macro is flush with the north or the south core edge, so that no narrow strip of
rows is left between macro and edge.

.. list-table::
   :header-rows: 1

   * - row
     - edge, y (um)
     - west to east
     - x (um)
   * - lane 0 tables
     - north, 96.24 to 138.24
     - segment 0 MY, channel, segment 1 R0, target MY, channel, route R0
     - 42.498 to 116.658
   * - lane 1 tables
     - south, 1.08 to 43.08
     - segment 0 R180, channel, segment 1 MX, target R180, channel, route MX
     - 42.498 to 116.658
   * - queue bank 0
     - north, 104.64 to 138.24
     - channel, word 0 R0, word 1 MY, channel, word 2 R0
     - 158.820 to 207.900
   * - queue bank 1
     - south, 1.08 to 34.68
     - channel, word 0 MX, word 1 R180, channel, word 2 MX
     - 158.820 to 207.900

- Channels are 12 um wide, 2 um more than the 10 um that the macro pins need,
  to leave room for the hold buffers at the macro inputs (R18). They lie at
  x = 50.858 to 62.858 and 87.938 to 99.938 um in the table rows and at
  158.820 to 170.820 and 187.540 to 199.540 um in the queue banks.
- The table rows start at 20% of the core width, rounded up to a whole site.
  On this core that product is exactly 766 sites, which floating point puts
  just above a whole site, so the rows start one site later (x = 42.498 um). A
  row is 8.36 + 12 + 8.36 + 16.72 + 12 + 16.72 = 74.16 um long and ends at
  55.9% of the width.
- The queue banks are flush with the east core edge. The first register file
  faces a channel of its own on its west side, and the other two face each
  other across the second channel, 12 + 8.36 + 8.36 + 12 + 8.36 = 49.08 um in
  all. The first register file starts at 82.1% of the core width.
- The channels carry soft blockages, so that global placement leaves them to the
  buffers from repair. Their short rows still end in tap cells, because the
  kit's tap cell is also its end cap. In r09 logic other than buffers takes at
  most 1.1% of a channel's rows. The rows are cut back 1.08 um (four rows,
  20 sites) around every macro, and no cell stands within 1 um of a macro.
- The channel of a 256 x 64 pair carries 278 signal pins over 12 um, against
  about 330 M3 and 250 M5 tracks.

Regions
-------

No region is fenced. The macro rows leave four areas of rows, and global
placement draws each unit towards its macros and pins. The table gives the rows
free for logic in each area and what r09 placed there. Contents are judged from
the flops, because the combinational cells lose their unit names in synthesis.
Cell areas leave out the tap cells.

.. list-table::
   :header-rows: 1

   * - region
     - x, y (um)
     - free rows (um2)
     - cells (um2, r09)
     - density (r09)
     - main contents (r09)
   * - west column
     - x 1.08 to 42.50, full height
     - 5,588
     - 2,864
     - 51.3%
     - the window match, ingress of both lanes, half the header pipeline, the
       configuration registers, three quarters of the segment lookup, a third
       of the hop selection flops
   * - band between the table rows
     - x 42.50 to 116.66, y 43.08 to 96.24
     - 3,811
     - 1,931
     - 50.7%
     - 39% of the header pipeline, most of the route lookup, half the target
       lookup, a quarter of the queue manager, a fifth of hop selection
   * - column between tables and queue banks
     - x 116.66 to 158.82, full height
     - 5,687
     - 2,562
     - 45.0%
     - half the queue manager flops, a quarter of hop selection, the
       AXI4-Lite slave and its data registers, the reset synchronizers
   * - band between the queue banks
     - x 158.82 to 207.90, y 34.68 to 104.64
     - 3,364
     - 1,740
     - 51.7%
     - a quarter of the queue manager and of hop selection, the enqueue header
       and descriptor output registers, 61% of the error-completion flops

The window match and the configuration registers fill the west column. Hop
selection spreads over all four areas, a third of its flops in the west column
and a fifth to a quarter in each of the others, and the queue manager centres
on the column between the tables and the queue banks. In r09 the
error-completion buffer and 58 of the 96 ``cpl0_hdr`` and ``cpl1_hdr`` output
registers lie in the band between the queue banks, more than 150 um from their
pins on the west edge.

Pins
----

Pins sit on the die edge, on M4 and M6 on the west and east edges and on M5 and
M7 on the north edge. The south edge has none. Each input is registered near its
pin and each output comes from a register near its pin. A group is listed in its
order along the edge, and its ports alternate between the two layers. Each
layer's half is spread evenly over the free tracks of the span. A track is not
free where a supply strap or a reserved M7 track runs on it or next to it
within 10 um of the edge.

.. list-table::
   :header-rows: 1

   * - edge
     - span (um, r09)
     - ports in order along the edge
     - pins
   * - west, north half
     - y 70.16 to 137.24
     - ``ing0_*`` from the north, then ``cpl0_*``
     - 188
   * - west, south half
     - y 2.08 to 69.16
     - ``cpl1_*``, then ``ing1_*`` to the south
     - 188
   * - east, between the queue banks
     - y 36.76 to 102.56
     - ``dsc0_*`` from the north, ``crd0_*`` and ``crd1_*`` at mid-height,
       ``dsc1_*`` to the south
     - 346
   * - north, west of lane 0's tables
     - x 3.08 to 40.42
     - ``scan_en``, ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]`` in
       pairs from i = 0
     - 34
   * - north, between lane 0's tables and queue bank 0
     - x 118.74 to 157.82
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, then ``axi_*`` by channel
       (AW, W, B, AR, R)
     - 118

The west spans end 1 um short of the core edges and 0.5 um from the middle. The
east span and the north spans keep 1 um clear of the macro halos and the bank
channel, and the scan span starts 2 um inside the core's west edge. The kit's
technology LEF gives pitches of 0.048 um on M4 and M5 and 0.064 um on M6 and
M7.

.. list-table::
   :header-rows: 1

   * - group
     - pins a layer
     - pitch (um)
     - tracks a pin
     - free tracks (r09)
   * - west, one lane
     - 94
     - 0.714
     - M4 14.9, M6 11.2
     - M4 1,397, M6 892 (north) and 903 (south)
   * - east
     - 173
     - 0.380
     - M4 7.9, M6 5.9
     - M4 1,371, M6 884
   * - north, scan
     - 17
     - 2.196
     - M5 45.8, M7 34.3
     - M5 730, M7 361
   * - north, clocks, resets and AXI4-Lite
     - 59
     - 0.662
     - M5 13.8, M7 10.3
     - M5 764, M7 377

The script stops when a layer has fewer than two free tracks a pin in its span.
The east edge is the tightest, with 884 free M6 tracks for 173 pins, because
its pins share the band between the queue banks. The M6 straps take 14 to 15%
of the M6 tracks on the side edges. On the north edge the reservation and the M7
straps take 38% of the M7 tracks and the M5 straps 6% of the M5 tracks.

Routing layers
--------------

Signals route on M2 to M7 and clocks on M4 to M7. The top level keeps one M7
track in three for the switch core's flit buses, which cross the block north to
south. M7 tracks lie at x = 0.016 + 0.064 i um from the die's west edge, and we
reserve those with i a multiple of 3 (x = 0.016 + 0.192 n). On the frozen
outline that is 1,089 of the 3,265 tracks across the block, n = 0 to 1,088
(r09). The floorplan script writes them as routing obstructions of one track
width over the full die height, macros included, which leaves the block 2,176
M7 tracks. No supply strap, via or pin of the block may touch a reserved track
(R17). The script stops if an M7 strap lands on one, and the floorplan check
of the placed r09 database found the block's 230 M7 shapes (154 straps and 76
pins) clear of them. On the first outline (r02) the reservation was 1,021 of
3,063 tracks, with 146 straps and 76 pins.

Supply grid
-----------

The grid has M1 and M2 rails along the rows, M5 and M6 straps, narrow M7 straps
and an M8 and M9 mesh, with the block's supply pins on M9. Straps come in VDD and
VSS pairs. As built in r09:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing in a pair (um)
     - pitch (um)
   * - M1, M2
     - horizontal, one rail a row boundary
     - 0.018
     -
     - 0.27
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
   * - M5 over each macro
     - vertical
     - 0.12
     - 0.072
     - 1.08
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - vertical
     - 0.032
     - 0.032
     - 2.688
   * - M8
     - horizontal
     - 1.6
     - 1.1
     - 5.4
   * - M9
     - vertical
     - 1.6
     - 1.1
     - 5.4

- The M5 straps over each macro reach its M4 supply pins and the core M6
  straps.
- An M7 pair takes the two unreserved tracks of one period of the reservation,
  VSS on the track after the reserved one and VDD on the next, and repeats
  every 14 periods (2.688 um). The layer's next legal width after 0.032 um is
  0.16 um, and a wider strap needs 0.072 um of spacing, which the 0.16 um
  between two reserved tracks cannot hold. Current from M8 therefore reaches
  M6 through these single-track straps.
- The vias connect M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to
  M9. The default V6 and V8 arrays of the grid generator break the deck's cut
  spacing, so the M6 to M7 and M8 to M9 connections use a cut pitch of their
  own (0.34 x 0.08 um and 0.114 um).
- The grid of the frozen outline has not yet been through the static IR run
  (2% per rail, each macro at 1.5 mW). On the first outline, with the RTL
  before the queue change and the grid of that time, r05 read 1.09% (7.6 mV).

Final revision
==============

The final revision adds 3-, 6- and 12-way interleave. The segment stage needs
the offset modulo 3, and cycle 3 computes the residues of the address above each
granularity beside the segment macro read, so cycle 4 only selects one and adds
it. The drop adds no cycle. The base revision answers these ways codes with an
``INTERLEAVE`` completion, and the ``ID`` register gives the revision in bits
7:0.

Both revisions come from one RTL tree and are built by the same scripts. The
final floorplan stage reads the base's outline, pin placement, macro placement
and power grid from files. With about 8% more logic (estimate) the final
revision fills the base outline to about 54%, the specification's starting
point for it. That is 49.5% x 1.08 = 53.4% on the first estimate,
48.8% x 1.08 = 52.7% on the placed base of r02 (first outline) and
50.2% x 1.08 = 54.2% on the placed base of r09. The drop came out smaller than
the estimate. After synthesis the final netlist of f09 has 1.9% more cells than
the base of r09 (63,683 against 62,481), and its placement fills 50.9% of the
rows by the floorplan check.

Release 1.1
===========

Release 1.1 changes the released RTL in two places. Each change is a patch in
``eco/`` that ``make eco-src`` applies, in order, to a copy in the build folder,
and bench, synthesis, layout and sign-off read that copy. The released RTL,
bench and scripts stay as they are.

Credit depth 20
---------------

From release 1.1 the switch core may take up to four cycles to return a credit
(d = 4). At that delay a ``CREDIT_INIT`` of 16 gives one port and class 1.78
descriptors a cycle pinned and 1.60 unpinned, so the reset value becomes 20,
which is 2 (6 + 4) at hop selection and leaves 2 at the dequeue above
2 (5 + 4) = 18. Ports, registers, pipeline depth and the latency of 13 cycles
stay as they are, and both revisions take the change. ``eco/credit20.patch``
changes the parameter in the RTL and the reference model, and the bench where
it assumed 16.

AXI4-Lite reset boundary
------------------------

``eco/axi_reset.patch`` gives ``rst_n`` one synchronizer, whose output one
register on ``aclk`` takes again as the core reset, and the AXI4-Lite slave's
readies fall with the synchronizer's output (see "Resets and modes"). The core
therefore enters and leaves reset at an ``aclk`` edge, one or two ``clk``
cycles later than in release 1.0.
The patch also brings the bench to these cycles and adds a test that holds a
read or a write on the AXI4-Lite port while ``rst_n`` falls at every ``clk``
offset against it, at both ``aclk`` phases.

Layout
------

Both revisions are laid out anew from the patched copy, with the flow, the
floorplan and the limits of release 1.0. Their sign-off configuration
(``pbr_decoder-1.1``) reads the patched copy as its design, proves the layout
equivalent to the synthesis of that copy, and holds the pins, the pin order,
the outline and the grid layers M8, V8 and M9 against the floorplan of release
1.0, built again from the released RTL. Placement, clock tree and wires are
the new layout's own.

After the post-route ECO, whatever setup is still missing at the slow corner is
mended by threshold swaps alone (``flow/eco_vt.tcl``). A swap keeps the cell's
footprint and pins, so the routed wires and their extraction stay valid and the
slack is exact. A resized cell's nets are drawn again, and on the base the
setup that the ECO's estimates promised was lost after each detailed route
(run r24). The swaps keep hold at the fast corner met.

The post-route ECO repairs with both corners loaded, so that a hold buffer at
the fast corner keeps setup at the slow one. Its view can read hold on a path
from an input port a few ps better than the fast corner alone, because the
input delays count from the register nearest the clock's mean over all loaded
corners, not the fast corner's own. The ECO's one-corner reports therefore
list every endpoint below the repair's hold margin; each must gain its
shortfall in the repair's view, and where the hold repair gave less, a delay
cell goes before the pin, as long as setup at the endpoint keeps 10 ps. A
round that changes nothing leaves the routed block as it is.

The credit depth alone was first made as an ECO on the signed-off release 1.0
databases, which changed the reset term of the 66 register bits in place and
signed off on both revisions. The new layout does not need it. Its script,
make rules and sign-off configuration (``flow/eco_credit.tcl``,
``flow/eco_credit.mk``, ``signoff/pbr_decoder_eco.toml``) stay in the tree and
run at the commit that the README names.

Size
====

The estimates were made before the RTL, for 16 windows. Their areas assume
0.11 um2 a cell. The measured counts come from synthesis in a second pass that
keeps the units' hierarchy, which stands above the flat netlist. Clock-tree,
repair and hold buffers are added after placement and are not counted here.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (estimate)
     - cells (r02, 24 windows, before the queue change)
     - cells (r07, 8 windows, queue change)
   * - ingress and header pipeline, 2 lanes
     - 6,000
     - 2,032
     - 2,032
   * - window match, 2 lanes
     - 12,000 (16 windows)
     - 17,026
     - 6,086
   * - segment, target and route lookup, 2 lanes
     - 5,500
     - 5,566
     - 5,566
   * - header convert and error completion, 2 lanes
     - 3,000
     - 1,716
     - 1,716
   * - hop selection with the pinning table
     - 9,000 to 14,000
     - 11,575 (no queue rows, no table)
     - 25,072
   * - queue manager with SEC-DED, credits and scheduler
     - 8,000
     - 7,834 (no dequeue credits)
     - 23,197
   * - configuration
     - 5,000
     - 2,891
     - 3,067
   * - top level (synchronizers, credit input registers)
     - 3,500 with the tree
     - 65
     - 64
   * - total by unit
     - 52,000 to 57,000
     - 48,705
     - 66,800
   * - flat netlist, placed
     -
     - 45,125, 46,547
     - 62,379, 65,448

Hop selection and the queue manager came out at about twice their estimates.
The queue manager keeps a register copy of the pinning entry beside each of
the 256 rows, a bank order for each queue and 32 dequeue credits, and the kit
has no flop with an enable, so each held bit costs a flop and a multiplexer
(about 5 cells a bit). Hop selection reloads every free table entry each cycle
with the data of the head that would take it, so that no grant drives a write
enable inside the loop, and looks up the row counts of eight candidates in
two banks. ``NUM_WINDOWS`` moves the window match by about 340 cells a window
and lane. It is set after the first synthesis of a changed architecture,
within 8 to 24, to come nearest 50,000 placed cells. After the queue change
even 8 windows place 65,448 cells, so this build uses 8, and the planned size
is corrected to that count. The design is neither padded nor cut.
