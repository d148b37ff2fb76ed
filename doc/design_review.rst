==================================
Guthrie-PBR decoder: design review
==================================

The plan was reviewed before any design work, against the requirements and the
plan alone, and each finding was kept only with a worked case that fails. R1 to
R12 came from that review, and the plan carries their fixes. R13 to R22 came out
of the derivations in the plan, and R23 out of the model checking of hop
selection, and they were worked in the same way. Their fixes belong to the plan,
to the ports specification (R16, R20, R23) or to the integration notes (R21).

The result column gives what has run so far. Bench results come from
``make test`` on the current RTL, model results from ``make model``, and layout
results from run r05 (the routed base revision) unless a row names another
run. No row is closed until its test or run has passed on the final netlist.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 17 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - One host streams reads to one device. Every header uses one routing
       entry and therefore one queue, which lane 0 and lane 1 fill alternately
       in bank 0 and bank 1. A scheduler that takes only queue heads sends one
       descriptor a cycle while two arrive, and once the credits are used the
       block settles at one header a cycle.
     - high
     - The scheduler sends a queue's head and its next entry together when they
       lie in different banks, the older on ``dsc0``.
     - ``+test=workload``, single-flow phase, 2.0 headers a cycle
     - pass on RTL (``make test``, workload 2.00 headers a cycle)
   * - R2
     - A credit taken in cycle 9 is on the east pins in cycle 12 and comes back,
       registered twice, usable in cycle 15 at the earliest. Eight credits
       over that loop give at most 1.6 headers a cycle to one port and class,
       and fewer once the switch core holds its buffer.
     - high
     - Five-bit counters reset to ``CREDIT_INIT`` (16). Queue space does not
       depend on credit, and its bound (R14) leaves hop selection nothing to
       check. The integration notes give the credits needed for each
       switch-core delay.
     - ``+test=workload``, single-flow phase. ``model/pbr_messages.m`` (no
       credit issued twice, no queue overflow)
     - pass on RTL (``make test``, workload). ``pbr_messages`` passes (34,956
       states)
   * - R3
     - The head at hop selection finds no credit. ``ingN_ready`` must leave the
       west pin 0.52 ns after the edge (1.0 - 0.45 - 0.03), but the stall is
       known only at the end of the two-lane loop about 90 um away, near
       0.65 ns. A ``ready`` registered one cycle late accepts one more header
       while stage 0 cannot move, and that header is overwritten.
     - high
     - The stall is registered and freezes the lane one cycle later through the
       stage clock gates. One skid entry a lane in front of hop selection takes
       the header in between, and ``ingN_ready`` comes from a register. A
       frozen macro stage keeps reading its held address, because the kit's
       models drive X after an edge with ``ce_in`` low.
     - ``+test=starve`` (back-to-back traffic under credit starvation, each
       header out once). Sign-off timing of the port budgets
     - starve passes on RTL (``make test``). Sign-off on the routed database
       (r05): port budgets met in every mode and corner except the hold of the
       16 ``scan_in`` chain heads (-46.4 ps at SS, listed in the open items)
   * - R4
     - Flow A is pinned to port 5, which has one credit left. Lane 0 holds W1
       and lane 1 the younger W2. W1 takes the credit and W2 waits. Lane 0 then
       brings W3, younger than W2. When a credit returns, a fixed lane-0
       priority sends W3 before W2 on the same link.
     - high
     - The older head is served first, lane 0 being older within one cycle of
       acceptance. A younger head on the routing entry of an older head that
       waits also waits. R23 narrows when a younger head may pass.
     - ``+test=starve``, per-flow order check. Order property of
       ``model/pbr_hop_pipeline.m``
     - pass on RTL (``make test``, starve). ``pbr_hop_pipeline`` passes
       (2,016,578 states)
   * - R5
     - Lane 0's header X holds entry E as port P, queued, while its lane waits
       20 cycles. E's descriptor leaves and lane 1 pins E to Q. X then goes to
       P, and E has descriptors queued on P and Q at once. A held count in
       place of the flag would be written back stale and later underflow.
     - high
     - The head and the header behind it look their routing entry up every
       cycle, frozen or not, in the list of outstanding descriptors and in that
       cycle's grants.
     - ``model/pbr_hop_pipeline.m``, which includes the freeze.
       ``+test=starve`` with one lane waiting while the other moves the same
       entry
     - ``pbr_hop_pipeline`` passes, and starve passes on RTL (``make test``)
   * - R6
     - Lane 0's H1 hits a 3-way segment entry and is rejected in cycle 4. In the
       same clock cycle H3, two headers younger, misses every window in its own
       cycle 2. Both need ``cpl0`` at once, and one completion is lost.
     - medium
     - An error is marked where it is found and carried to hop selection, its
       only exit, in acceptance order. A two-entry completion buffer at the
       west edge stops its lane when full.
     - ``+test=errors`` (misses, parity errors and unsupported ways under
       ``cplN_ready`` back-pressure, one completion each)
     - pass on RTL (``make test``, errors)
   * - R7
     - Port P returns one credit a cycle. Lane 0 streams to P and, under a fixed
       priority, takes that credit every cycle. Lane 1's head never finds a
       credit, and lane 1 stops for all ports.
     - medium
     - The age order of R4.
     - ``+test=starve``, both lanes progress on a counter that returns one
       credit a cycle
     - pass on RTL (``make test``, starve)
   * - R8
     - The window registers sit behind a clock gate enabled by configuration
       writes, which are idle during reset. No edge reaches them, they keep
       their power-up values, and the first header can match a random window.
     - medium
     - ``pbr_clock_gate`` opens while its domain's reset is asserted. The
       specification states what each reset alone clears.
     - Four-state reset simulation. ``+test=rst_core`` and ``+test=rst_axi``,
       with an access in the first cycle after reset. ``+test=mgmt``
     - rst_core, rst_axi and mgmt pass on RTL (``make test``). The four-state
       reset simulation passes on RTL and on the synthesized netlist
       (``make reset-sim``: no control output, credit counter or window mask
       unknown). It first failed on the netlist with unknown ``dsc*_valid``
       and credit counters from unreset hop-select fields, which now reset.
       It passes on the final netlist of r05 too (13 control outputs)
   * - R9
     - 256 pinning entries of 9 bits with two reads and four updates a cycle
       come to about 13,000 cells against 7,000 planned, near 57,000 for the
       block. The band between the table rows (about 74 x 40 um) would hold the
       lookups, hop selection and the header pipeline at about 105%.
     - medium
     - Hop selection is budgeted at 9,000 to 14,000 cells, a cheaper pinning
       form is allowed, and it is placed east of the routing macros beside the
       queue manager on about 4,000 um2. The outline is derived again at RTL
       freeze. The pinning form built is a list of four outstanding
       descriptors.
     - Per-unit cell count of the first synthesis. Utilization check
     - pass. Hop selection 11,575 cells in the count by unit, utilization 48.8%
       in the floorplan check (r02)
   * - R10
     - ``crdN`` arriving 0.55 ns late and running to the centre closes with
       about 20 ps to spare. ``cplN_ready`` (0.40 ns in) to ``ingN_ready``
       (0.45 ns out) leaves 0.12 ns from port to port.
     - low
     - Every input is registered near its pin and every output comes from a
       register near its pin.
     - Sign-off timing of the port budgets at the slow corner
     - Sign-off on the routed database (r05): setup met on every port path at
       SS (the one miss, -2.5 ps, is internal); port-register skew 36.5 ps.
       Hold misses on the ``scan_in`` chain heads stay open
   * - R11
     - The macros' Liberty gives 1.345 pJ a clock edge, about 2.7 mW a macro at
       1 GHz and 5.4 mW for a register file with two clocks. Sign-off adds the
       1.5 mW of the power model on top.
     - low
     - The IR record states how macro power enters. A pass with both counted
       stands as pessimistic. If the 2% is missed only through this, a committed
       script makes a run-time Liberty copy without the macros' internal power.
     - Static IR drop in sign-off, and its run record
     - pass, static IR drop 1.09% (7.6 mV) at 92.7 mW with both counted
       (r05), so no Liberty copy was needed
   * - R12
     - Four table macros with a 10 um channel each need about 90 um of row, and
       the planned span is 74 um.
     - low
     - The macros of a row sit in facing pairs that share a channel, 70.16 um a
       row.
     - Floorplan check. Placement run
     - pass, floorplan check on the placed database (r02), 74.16 um a row with
       12 um channels

Findings from the derivations and models
========================================

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 17 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R13
     - Lane 1 accepts H1 in cycle 0 and lane 0 accepts H2 in cycle 1, both on
       routing entry E. H1 waits at hop selection for a credit. When one
       returns, H1 takes it and H2 follows E's pinning in the same cycle. If
       the grants of one cycle are numbered and queued lane 0 first, H2 goes
       out on ``dsc0`` and H1 on ``dsc1``, and the switch core takes the
       younger first.
     - high
     - Hop selection passes the lane of the older grant with the enqueues,
       and the order FIFO takes the older descriptor first.
     - ``+test=starve``, per-flow order and port-0 order checks, with the lanes
       accepting in different cycles. Order property of
       ``model/pbr_hop_pipeline.m``
     - pass on RTL (``make test``, starve). ``pbr_hop_pipeline`` passes
   * - R14
     - The east edge has no ready. Each grant cycle adds at most one descriptor
       to each bank, and the scheduler takes two from different banks, so the
       order FIFO is empty at the end of every cycle and the queues never hold
       more than the descriptors being written. Every descriptor is written at
       edge 11 and read on the same edge through the bypass. The queue-store
       macros are written, but their read data is never selected, and the
       eight-deep queues are never filled. A mutant on the macros' write data
       cannot be caught at the ports.
     - medium
     - Closed by the queue change (R29 to R32). The switch core's credits are
       spent at the dequeue, so a queue whose port has no credit fills to
       eight, and its descriptors are read from the macros and corrected by
       SEC-DED. Hop selection checks queue space.
     - ``+test=hold``, ``fill`` and ``store``: queues filled to eight, drained
       from the macros, single- and double-bit errors injected into stored
       words. Mutant run
     - pass on RTL (``make test``). The store-write mutants are killed
   * - R15
     - Pinning kept as a five-bit sequence number of each entry's last
       descriptor, between the counts of descriptors granted and sent. E's last
       descriptor has number 5 and leaves. Thirty-two descriptors follow on
       other entries, so the sent count reaches 37 (5 modulo 32) while
       descriptor 37 is still queued. A header H on E reads
       (5 - 5) mod 32 = 0 < 1 and is pinned to E's old port P. The
       specification lets H take the lowest candidate with credit, so H waits
       for P or leaves on another port than the reference model's.
     - medium
     - Nothing is kept for each routing entry. A list of the outstanding
       descriptors, four at most, holds each one's routing index and port, and
       an entry is pinned exactly while one of its descriptors is listed. No
       number can alias.
     - ``+test=workload``, long uniform phase with the port check.
       ``+test=starve``
     - pass on RTL (``make test``, workload and starve)
   * - R16
     - H1 on entry E is granted port P in cycle t and is on the east pins in
       cycle t+3. H2 on E is at hop selection in cycle t+3, P has no credit and
       candidate 0 has. The ports specification says that E stays pinned while
       a descriptor "is still held in the queues", which does not say whether
       H1 still counts in cycle t+3, so the bench cannot predict H2's port.
     - medium
     - The ports specification states the cycle: a head in cycle u is pinned by
       descriptors under its entry that left hop selection in cycle u-1 or u-2,
       and by an older head of the same cycle.
     - ``+test=starve``, port check at the boundary cycle
     - pass on RTL (``make test``, starve)
   * - R17
     - ASAP7 M6 and M8 both run horizontally, so every connection from the
       M5 and M6 straps to the M8 mesh passes M7. The kit's grid generator
       sizes the M7 pad to the overlap of the straps, 0.12 um wide or more. A
       pad wider than 0.032 um needs 0.072 um of spacing, and between reserved
       tracks 0.192 um apart that leaves 0.016 um of room, so each such stack
       cuts a flit-bus track.
     - medium
     - Supply stacks through M7 are single cuts with a one-track pad on the two
       unreserved tracks of each group of three. The floorplan check tests every
       reserved track for M7 shapes.
     - Floorplan check (M7 reservation). Sign-off DRC and static IR drop
     - M7 check passes in the floorplan check at the final stage (r05). IR drop
       passes (1.09%). DRC shows 12 V7.M7.EN.1 markers on the north core edge,
       which stay open
   * - R18
     - The 14 macros have about 940 timed inputs. Their typical-only views ask
       for 50 ps of hold, 55 ps with the derate, plus 10 ps of uncertainty,
       against about 40 ps of register clock-to-output at the fast corner.
       With macro clock skew that is two to five buffers of 15 ps an input,
       1,900 to 4,700 cells, against 3,500 planned for all clock gates,
       synchronizers, tree and repair buffers.
     - low
     - The size table carries the hold buffers as their own line. They are
       placed in the pin channels.
     - Per-unit cell count after placement. Sign-off hold at the fast corner
     - 461 SRAM inputs missed hold at FF before repair, against 1,378 scan
       inputs; hold repair added 4,620 buffers in all (r05). After routing 36
       endpoints, mostly SRAM inputs, miss by up to 16.4 ps at FF, listed in the
       open items. ``NUM_WINDOWS`` was set from the placed count before hold
       repair (r02)
   * - R19
     - The pipeline table of the first plan corrected SEC-DED in cycle 12 and
       also presented the descriptor in cycle 12. Correcting in cycle 12 loads
       the output register at edge 13, so the descriptor is valid 14 cycles
       after the cycle of its acceptance, one more than the bound.
     - low
     - Read, bypass and correction share cycle 11 (about 0.6 ns, estimate), and
       the output register loads at edge 12.
     - ``+test=latency`` (13 cycles expected, the bound). Sign-off setup
     - latency 13 on RTL (``make test``, which prints 12, counted from the
       edge that takes the header). Sign-off setup on the routed
       database: the cycle-11 paths meet at SS; the worst path, -2.5 ps, is the
       CREDIT register read (r05)
   * - R20
     - Software writes the low word of ``TGT[5]`` and reads it back before
       writing the high word. The read returns the table's old word and not the
       staged one, which a plain register test reports as a fault. A 64-bit row
       is also read in two lookup slots, so a write to the row from another
       master between them gives a torn row.
     - low
     - The ports specification states that table reads return the table and not
       the staging register, and that the two words of a row are read as
       independent accesses.
     - ``+test=config``
     - pass on RTL (``make test``, config)
   * - R21
     - Port 5 stops returning credits, and lane 0's head has port 5 as its only
       candidate. Software writes ``ROUTE[r]`` to add a second candidate. The
       write waits for a lookup slot, which needs the lane to move, so it is
       never answered. The waiting head also keeps the candidates it read in
       cycle 8.
     - low
     - None in the block, since a lane waits for credit by design. The
       integration notes state that a dry port can hold both lanes, that only
       the core reset frees them, and that windows and registers other than
       tables stay accessible.
     - ``+test=starve`` with a table write and a ``CREDIT`` read during
       starvation. ``+test=rst_core``
     - pass on RTL (``make test``, starve and rst_core)
   * - R22
     - Every descriptor is read through the bypass (R14). If ``ECC_INJECT``
       flips only the macro's write data, the bypass carries the clean word, no
       error is seen, and ``STATUS`` bits 6 and 7 and the ECC counters do not
       move.
     - low
     - The flip is applied to the encoded word before it splits into the macro
       write data and the bypass register.
     - ``+test=ecc``
     - pass on RTL (``make test``, ecc)
   * - R23
     - Lane 1 holds A2 at its head, waiting for a credit, and A3 behind it,
       both on routing entry A. Lane 0's head A4, younger than both and also
       on A, is compared with lane 1's head alone. When A2 leaves, A4 follows
       it in the same cycle and is presented ahead of A3 of its own flow.
     - high
     - A younger head leaves with or before an older one only when that is the
       one older header of the other lane still before hop selection. It
       passes a waiting older head only on a different routing entry. The
       ports specification states the rule.
     - ``+test=starve``, age order. Order property of
       ``model/pbr_hop_pipeline.m``
     - pass on RTL (``make test``, starve). ``pbr_hop_pipeline`` passes

Second review of the plan
=========================

A second reading of the plan and the requirements gave five more cases. Each
was checked against the design as it stood, with a directed test or a check of
its own.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 17 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R24
     - H (routing entry 3) and F1 (entry 7) are accepted by lane 0 in cycles 0
       and 1, and F2 (entry 7) by lane 1 in cycle 2. H waits for a credit, so
       lane 0 freezes with F1 behind it. If F2 were compared with H alone, it
       would pass on a different entry and leave ahead of F1 of its own flow.
       A full completion buffer on lane 0 has the same effect.
     - high
     - Already in the design through R23. F2 counts two older headers of lane
       0 in the block (H and F1), so it waits until F1 has left.
     - ``+test=review``, case 1, with a credit stall and with a full
       completion buffer
     - pass on RTL (``make test``, review): F2 waited over 40 cycles behind H, and
       F1 and F2 left together, F1 on ``dsc0``. The form with a full completion
       buffer passes too. A copy of the RTL that lets the younger head pass any
       waiting older one fails the case
   * - R25
     - ``aresetn`` falls just before an ``aclk`` edge while a write is being
       handed to the core. With assertion taken asynchronously into
       synchronous-reset registers, some registers of the transfer clear at
       that edge and others do not, and the core can see a write that the
       port never finished, or write one lane's table copy and not the other.
       Simulation resets every register on one edge and timing does not see
       the asynchronous assertion, so neither shows it.
     - high
     - ``pbr_sync`` synchronizes assertion as well as release, with no
       asynchronous clear. The logic enters reset on the second edge after the
       pin falls, and every register's reset is an ordinary timed path.
     - ``make reset-paths`` (every path from a reset pin ends on a
       synchronizer's first stage), seen to fail on a netlist with the old
       structure. ``+test=rst_axi`` and ``+test=rst_core`` with pins falling
       between edges, and ``+test=review``, case 2
     - pass. ``make reset-paths`` on the synthesized netlist: each reset pin
       reaches only its synchronizers' first stages, and no asynchronous pin.
       It fails on a netlist with the old structure. On RTL (``make test``),
       rst_core, rst_axi and review pass, and a copy with the old synchronizer
       fails rst_core and rst_axi. The asynchronous assertion itself cannot be
       simulated, so the structural check is the one that shows it
   * - R26
     - Pinning kept as the sequence number of each entry's last descriptor
       aliases once the queue's count wraps, so an entry whose only port was
       rewritten with traffic stopped still goes to the old port, or waits for
       its credit.
     - medium
     - Already in the design through R15. The pinning list holds the routing
       index of each outstanding descriptor and has no number to wrap.
     - ``+test=review``, case 3, with over 40 descriptors of other entries
       between the last descriptor of the entry and the table rewrite
     - pass on RTL (``make test``, review), with 40 to 43 descriptors between;
       the header went to port 3 each time. The design has no number that can
       wrap, so no mutant reaches this case
   * - R27
     - An uncontended descriptor is written to the queue store and read on the
       same edge. The macro's behaviour then is not stated, and a macro that
       returns the row's previous descriptor gives a word with valid check
       bits, so the wrong request leaves without an error.
     - high
     - Already in the design. A read of the row written on the same edge takes
       the registered write words (the bypass). The macro model now returns
       unknowns on such a read, so a missing bypass shows as unknown
       descriptor bits.
     - ``+test=review``, case 4, and the exact descriptor checks of every
       run. The four-state reset simulation (Icarus) checks that management
       descriptors have no unknown bit, since Verilator has two states
     - pass on RTL (``make test``, review, latency and ecc) and in the
       four-state reset simulation. A copy of the RTL without the bypass fails
       review, latency and ecc
   * - R28
     - Two bits flip in one queue word after the descriptor has taken its
       credit. Sent as read, it forwards a corrupt header, possibly to a wrong
       DPID. Dropped, it never returns its credit, and sixteen such drops stop
       that port and class until a core reset.
     - medium
     - ``dsc0_err`` and ``dsc1_err`` mark a descriptor with an uncorrectable
       word. Its port and class come from the queue number, so the switch core
       discards it and returns its credit, and the block counts it in
       ``ECC_UNCORR``.
     - ``+test=ecc``, more than ``CREDIT_INIT`` double-bit errors on one port
       and class with traffic still flowing
     - pass on RTL (``make test``, ecc): 24 double-bit errors on one port and
       class came out with ``dscN_err`` high, the counter read ``CREDIT_INIT``
       again and 80 more headers flowed. A copy with ``dscN_err`` tied low fails
       ecc

Review of the queue change
==========================

The first full pass showed that no queue held a descriptor past the cycle of
its write (R14). The switch core's credits moved to the dequeue, hop selection
now chooses by a hop credit and a free queue row, and the pinning state became
a table that covers every queued descriptor. One more reading of the changed
plan against the requirements gave four cases. Bench results are from
``make test`` on the RTL of the queue change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 17 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R29
     - With credit checked only at the dequeue, port 5 gives no class-0 credit
       and its queue is empty. An unpinned entry with candidates 5 and 9 is
       sent to port 5, its descriptor never leaves, and the entry stays pinned
       for the whole outage. A few such entries tie both lanes to port 5
       although port 9 holds credit.
     - high
     - Hop selection keeps a hop credit for each queue, the core's credit less
       the granted descriptors not yet returned. An unpinned head takes only a
       candidate with hop credit and a free row. A pinned head needs only a
       free row of its pinned port's queue.
     - ``+test=hold``: one core withholds credit, new flows take the other
       candidate, a pinned flow fills its queue to eight and waits, and it
       drains in order from the macros when credit returns. Pipeline model
     - pass on RTL (``make test``, hold). ``pbr_hop_pipeline`` passes
       (4,652,988 states, liveness by its drain mode)
   * - R30
     - Headers X (lane 0) and Y (lane 1) of one routing entry are accepted in
       one cycle. Lane 0 freezes on a full queue before X's routing index is
       known, and Y, compared only with known indexes, would pin the entry and
       leave before X.
     - high
     - None needed. A younger head passes a waiting older head only when that
       head is the one older header of the other lane still in the block and
       its routing entry differs, whatever makes it wait.
     - ``+test=fill``, the age case with a queue-full stall as the cause.
       Pipeline model with queues that fill
     - pass on RTL (``make test``, fill): X and Y leave together, X on
       ``dsc0``. ``pbr_hop_pipeline`` passes
   * - R31
     - A pin count for each of the 256 routing entries, with its updates,
       decoders and reads, comes to about 21,000 cells in hop selection.
     - medium
     - A table of 32 entries (routing index, port, count). Each queue row
       carries its entry number in a register, and a head that needs a new
       entry waits while the table is full.
     - ``+test=fill``: 32 pinned entries, a 33rd and 34th flow wait and leave
       when an entry frees. Cells by unit at synthesis
     - pass on RTL (``make test``, fill). Cells by unit in ``runs/``
   * - R32
     - Entry E on lane 0 alone is pinned to a port whose core pauses credit.
       Its queue takes four descriptors in bank 0 and the lane then waits
       while the four rows of bank 1 stay free.
     - low
     - A head whose other lane has no head in that cycle may take a row in
       either bank.
     - ``+test=fill``: one lane alone fills all eight rows and drains them in
       order
     - pass on RTL (``make test``, fill)
   * - R33
     - Found by the model checking of the queue change. Entries X and Y list
       only port 3. Lane 0 streams Y, pinned to port 3 and filling its queue,
       while lane 1 holds only X, unpinned and waiting for a hop credit of
       port 3. Each credit that the core returns frees a row that the next Y
       header takes, and a pinned header needs no hop credit, so the counter
       never reaches one. X is the one older header of lane 1 on another
       entry, so every Y header passes it, and X waits as long as Y flows.
       The same holds for a header waiting for a pinning entry while younger
       pinned headers keep the full table's counts up.
     - high
     - A younger head does not pass an older head that waits for a new
       pinning entry, and does not take a port and class among the valid
       candidates of a waiting unpinned older head. The rule is in the ports
       specification and in hop selection.
     - ``+test=hold,starve_pass``: the models' case at full size, and a
       lane-1 header of a new entry behind a full table. The pipeline model
       with the rule
     - pass on RTL (``make test``, both revisions): X is presented in cycle 86
       after the core's credit returns from cycle 60. On the RTL before the
       rule the case fails (X not presented by cycle 120, 39 younger headers
       ahead of it). ``pbr_hop_pipeline`` passes with the rule (4,652,988
       states), and a copy without it fails the rule's assertions

Review of the late change
=========================

Release 1.1 raises ``CREDIT_INIT`` from 16 to 20 in both revisions (plan,
"Release 1.1"). It was first made as a functional ECO on the signed-off
databases, and R34 and R37 concern that ECO, which ran at the commit that the
README names; release 1.1 itself is a new layout of the patched copy. One reading of the change against the requirements and the released RTL
confirmed the counter widths and the loop arithmetic at 20 and gave four
cases. R38 concerns the reset boundary of the AXI4-Lite port, which release 1.1
also changes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 25 17 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R34
     - 20 (10100) differs from 16 (10000) only in bit 2, and the reset is
       synchronous, so 66 register bits change one reset term each. A fresh
       synthesis's cone of ``credit_q[k][2]`` runs back through the grant
       selection, and that of ``credit[q][2]`` through both banks' dequeue
       picks. Copied into the layout, the cones duplicate the grant and
       dequeue logic beside the block's worst paths and load their start
       registers, and they cannot be placed with every start cell kept.
     - high
     - The ECO changes only the gate where the reset enters each changed
       bit's D logic, with a gate of the same footprint where one exists.
       The sign-off equivalence check proves the result against the patched
       RTL, and the frozen check bounds the cells added and removed.
     - The ECO run's record (cells changed, slack of the 66 endpoints before
       and after) and the frozen check
     - pass on both revisions (r22, r23). No cone was
       copied: the final's edit changed 36 gates in place, replaced 39 by a
       gate of another width and put 18 ``OR2x2`` in front of D for the 66
       registers (base, r20 and r22: 32, 44 and 20). The final ECO's
       sign-off passes equivalence against the patched RTL and the frozen
       check with 57 cells added, 39 removed, 36 resized, 0 moved and 334
       nets rerouted, within the bounds of 80, 66, 80, 0 and 400; block
       setup +6.6 ps at SS (release 1.0: +8.1), hold +5.0 ps at FF (+5.0),
       and the worst of the 66 endpoints +6.6 ps at SS after a loss of at
       most 27.0 ps. The base: 64 added, 44 removed, 34 resized, 0 moved,
       332 rerouted, setup +2.0 ps (release 1.0: +3.1), hold +1.5 ps (+2.3),
       worst of the 66 +2.0 ps after a loss of at most 26.4 ps; both
       ``SIGNOFF PASS``. A gate in front of D is an added cell on the path, not
       a change of the gate where the reset enters; it stands for the bits
       whose reset enters two gates back
   * - R35
     - 18 is enough at the dequeue for d = 4, and 20 is needed only for
       unpinned headers at hop selection. In a single flow only the first
       header takes a hop credit, so with 18 every planned case passes and a
       depth of 18 survives.
     - medium
     - A d = 4 phase in which every header reaches hop selection unpinned on
       one port and class. It must read 2.00 at 20 and below 2.00 with 18.
     - The bench's d = 4 unpinned phase, built with 20, 18 and 16
     - pass on the patched RTL (``make test-eco``, both revisions): 2.00
       headers a cycle and a latency of 13 in the unpinned phase. Built with
       18 the phase reads 1.80, and with 16 it reads 1.60 while the single
       flow reads 1.78 (``make test-eco-fault``)
   * - R36
     - ``flow/eco_access_final.txt`` belongs to the final revision's released
       post-route ECO. Fixing the cause there moves cells and wires, so
       ``make`` would rebuild a final database that differs from the one
       signed off in release 1.0, and the ECO's frozen table would compare
       against a layout that was never released.
     - medium
     - The released post-route ECO and its list stay as they are. The cause
       is found and fixed in the new ECO script only.
     - The release 1.0 databases rebuilt and signed off with figures equal to
       r15's
     - open: the release 1.0 databases were rebuilt from an empty build
       folder (r17) with every post-route ECO figure equal to r15's, but
       their sign-off has not run on that rebuild. Release 1.1 is laid out
       anew and no longer builds them
   * - R37
     - The released post-route ECO locks only cells whose master is
       unchanged. An upsized cell that overlaps a locked neighbour is moved
       by detailed placement, or the script unlocks every cell when placement
       fails, and the frozen placement check counts moved cells.
     - low
     - The new ECO keeps footprints in setup repair (threshold-voltage swaps)
       or adds cells in free sites, and stops with an error instead of
       unlocking placed cells.
     - The frozen check with ``cells_moved`` at most 0
     - pass on both revisions (r23: frozen placement passes, 0 cells moved,
       39 and 44 replaced gates listed under except, each with its register
       and masters). The error path
       (new gates or hold buffers that do not fit among the locked cells)
       has not been met in a run and has no fault case
   * - R38
     - The AXI4-Lite slave took ``rst_n`` through a synchronizer of its own on
       ``aclk`` and registered its readies from it, so the readies fell two or
       three ``aclk`` edges after the pin. The core showed its reset state
       from ``clk`` cycle 4, and a transfer offered while ``rst_n`` fell was
       taken in ``clk`` cycle 4 or 5, inside the core reset. A pulse of three
       ``clk`` edges could also reach one synchronizer and not the other.
     - high
     - One synchronizer of ``rst_n`` on ``clk``, whose output a register on
       ``aclk`` takes again as the core reset for the core and the slave
       alike. The readies fall with the synchronizer's output, one ``aclk``
       cycle ahead of the core reset (ports specification, "Clocks and
       resets").
     - ``+test=rst_core_axi``: a read or a write held on the port while
       ``rst_n`` falls at every ``clk`` offset from -12 to +16, at both
       ``aclk`` phases, failing on any ready high in an ``aclk`` cycle that
       ends in a ``clk`` cycle of the core reset
     - pass on the patched RTL, both revisions (``make test-eco``, 174
       resets, 0 readies high in the core reset). On the copy with release
       1.0's reset the test fails on its first reset (``make
       test-eco-fault``, case ``axi_reset_unmended``)
