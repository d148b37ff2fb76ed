==========================================
Model checking of hop selection and queues
==========================================

Hop selection reads the hop credits, the row counts of the queues and the
pinning table for both lane heads and writes them in the same cycle. The queue
manager spends the switch core's credits at the dequeue and reports every pick
back to hop selection a cycle later, and the switch core returns credits when
it likes. We check this protocol with two Murphi models.

``make model`` generates a C verifier for each with rumur (Debian package
``rumur``), compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it on four
threads (``MODEL_THREADS``). Rumur is run with ``--pack-state off``, which
costs memory and saves about a quarter of the run time. The output goes to
``build/model``, or to the folder given as ``MODEL_BUILD``. The target is not
part of CI.

Sizes
=====

Both models are cut to the smallest sizes at which the requests of two heads,
two queues or two picks meet. Fields that are not in use are undefined, which
keeps the state count down.

.. list-table::
   :header-rows: 1

   * - item
     - block
     - message model
     - pipeline model
   * - egress ports
     - 16
     - 2
     - 2
   * - message classes
     - 2
     - 1
     - 1
   * - rows of a queue in each bank
     - 4
     - 1
     - 1
   * - ``CREDIT_INIT``
     - 16 (release 1.0), 20 (release 1.1)
     - 2
     - 2
   * - routing entries
     - 256
     - 3 and the management window
     - 1, the management window and other flows
   * - pinning table entries
     - 32
     - 2
     - 1
   * - lanes
     - 2
     - none (any bank)
     - 2, with stage 8, skid entry and head

Routing entry 0 lists ports 1 and 0, so it can move. In the message model entry
1 lists port 1 only and entry 2 port 0 only. The management window goes to port
0 and never uses the table. In the pipeline model the flows outside the model
are one more agent, which takes a free table entry and gives it back between
two cycles, so that the table can be full while entry 0 waits for it. A second
routing entry in the pipeline model took the run past five minutes (see `What
the models leave out`_).

Message model
=============

``model/pbr_messages.m`` has hop selection, the queue manager and the switch
core as three agents joined by channels, each in order and with any delay:

- enqueue, from hop selection to the queue manager
- pick report, from the queue manager to hop selection, with the queue, bank,
  pinning flag and table entry of the row
- descriptor, from the queue manager to the switch core
- credit return, from the switch core to the hop and dequeue credits, which
  take it in the same step

A grant is one step: the hop credit and the row are taken, the entry is
allocated or counted, and the enqueue is sent. Which lane a head came from
only limits its bank, so any bank with a free row may be taken. An unpinned
header may take any candidate with a hop credit of at least one and a free
row, and a new routing entry takes the lowest free table entry. The queue
manager picks the oldest descriptor of any queue that holds a dequeue credit,
so round robin is one of its orders. The switch core returns credits whenever
it likes and may hold them for ever.

A message that arrives in a state that does not expect it is an error:

- an enqueue into a bank whose rows are all in use
- a pick report for a row count or a table entry that is already zero or free,
  or for an entry of another routing entry
- a descriptor at the switch core beyond its credits
- a credit return to a hop or dequeue credit that is already full
- a descriptor out of order within its routing entry and class

Pipeline model
==============

``model/pbr_hop_pipeline.m`` steps the block one clock cycle per rule, with
everything computed from the registers at the start of the cycle. It contains:

- for each lane the stage-8 register, the skid entry and the head, with the
  age FIFO value and the held pinning view of each header
- the registered stall, which freezes the lane in the next cycle, and
  ``ingN_ready`` taken from it
- the age rule: the older head first, a younger head passing a waiting older
  head only when that head is the one older header of the other lane and of
  another routing entry, the management window counting as one entry
- the pass rule: a younger head does not pass an older head that waits for a
  table entry, and does not take a port that is a candidate of a waiting
  unpinned older head (port 0 for a management header)
- the refresh of every held view from the table after the cycle's updates,
  frozen or not, and the younger head following the older head's new pin in
  the same cycle
- the hop credits, the row counts per queue and bank with the lone-lane bank
  rule, and the pinning table with its allocation, counts and table-full wait
- the enqueue registers, one a bank, in grant order
- the queues in order over both banks, the dequeue credits, one round-robin
  pointer a bank and the second-entry rule
- the read stage, whose pick reports free rows and pin counts one cycle after
  the pick
- the switch core, which holds each descriptor as long as it likes and returns
  at most one credit a cycle

In each cycle the environment offers a header on each ready lane (none, entry
0 or the management window) and may return one credit. Stages 0 to 7 are
folded into stage 8, so a header accepted in a cycle is at hop selection two
cycles later instead of nine. A returned credit is added at the end of its
cycle, three cycles before the design can use it. Since the core may hold any
credit longer, this only adds behaviour.

Properties
==========

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - ownership
     - no row counted twice, the queue manager never holds more rows than hop
       selection counts, one table entry for a routing entry, no pick without
       a dequeue credit
     - the same, and no two enqueues into one bank in a cycle
   * - credits
     - hop credit equals dequeue credit less the queued descriptors, dequeue
       credit plus the credits at the core and on their way back equals
       ``CREDIT_INIT``, and the hop credit stays at or above minus the rows of
       a queue
     - the same
   * - new flows
     - an unpinned header is granted only where the switch core's credit
       covers every descriptor of that queue not yet returned, counted from
       the descriptors themselves
     - the same
   * - pinning
     - every queued descriptor of a routing entry is on the entry's port, and
       each entry counts exactly the rows that carry it
     - the same, and every held view equals the table
   * - order
     - descriptors of one routing entry and class reach the core in
       acceptance order
     - the same, and two descriptors of one queue in a cycle leave older first
       on ``dsc0``, of two queues bank 0's on ``dsc0``
   * - deadlock
     - rumur finds no state without a way out, and the block can always drain
       (rumur liveness)
     - rumur finds no state without a way out, and the block drains from every
       state (drain check below)

The drain check works as follows. From any state the model may enter a
closing mode in which no header is offered, the flows outside the model give
their table entry back and the switch core returns a credit in every cycle in
which it holds one. The model counts the cycles that pass without a grant, a
presented descriptor or a returned credit, and fails when two pass in a row.
Since each of these events happens a bounded number of times once the input
stops, every state then reaches the empty block, and no drain takes two idle
cycles in a row.

Each model also covers the meetings of the ports specification, and a meeting
that is never reached is an error. Among them are two unpinned heads on one
hop credit, a younger head waiting for the credit that the older took, a
pinned grant taking the hop credit below zero, two grants into one queue and
into two queues, the lone head taking the other bank, a head waiting for a
table entry, a grant and a pick report on one table entry, two picks from one
queue by the second-entry rule, a bank choosing between two asking queues, a
descriptor picked in the cycle of its write, a full queue and a hop credit at
its bound. Two more meetings are a younger head held back by the pass rule,
once because the older waits for a table entry and once because its port is
a candidate of the unpinned older head.

Each check was seen to fail once on a copy of a model with one rule broken
(for example rows never freed, the east-edge swap removed, the skid register
never set, or a pick that takes no credit). Where an invariant caught the
fault first, the copy was run again without the invariants so that the
assertion could fail too. A copy without the pass rule fails the two asserts
that restate it (3,707 and 167,413 states), and with those removed it passes
every other property and misses only the two pass-rule meetings, at the
4,592,152 states of the model before the rule. At this size the missing rule
breaks no property of its own, because starving a head needs the fairness
that rumur does not check (see `Counterexamples`_).

Results
=======

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time, 4 threads
     - result
   * - ``pbr_messages``
     - 788,800
     - 3,157,924
     - 25 s
     - pass
   * - ``pbr_hop_pipeline``
     - 4,652,988
     - 19,564,679
     - 203 s
     - pass

The times were taken on the shared build machine at a load of about 10.
``make model`` took 4 minutes in all, generation and compilation included.

Facts found by the models that the testbench can check:

- In every cycle the hop credit of a queue equals its dequeue credit less the
  descriptors granted to it and not yet picked, so ``HOP_CREDIT[q]`` equals
  ``CREDIT[q]`` less ``QUEUE[q]`` when the three are read in one quiet state.
  The lowest hop credit is therefore minus the rows of a queue (-8).
- Once the input stops and the core returns credits at once, the block never
  spends two cycles in a row without a grant, a presented descriptor or a
  returned credit.

Decisions
=========

The ports specification leaves these points open. The models take them as
follows:

- A header of the management window needs a hop credit of at least one on
  port 0, as an unpinned header does, and a free row.
- A second-entry pick does not move the round-robin pointer of the bank that
  sends it. Only a bank's own choice moves its pointer.
- An unpinned head tries its candidates in order, and for each candidate its
  own bank first and then, when its lane is alone, the other bank. A lower
  candidate with a row only in the other bank is taken before a higher one
  with a row in the own bank.
- Order is kept per routing entry and class. A routing entry's CXL.mem and
  CXL.io descriptors lie in two queues with their own dequeue credits and can
  leave in either order, although both stay on the pinned port.

Counterexamples
===============

Unpinned head passed without bound
----------------------------------

An unpinned head that waits for a hop credit can be passed for ever by a
younger pinned head of the other lane that takes the same port. The pinned
head needs no hop credit, and each of its grants takes back the credit that
the switch core has just returned, so the hop credit of that port never
reaches one while the pinned flow keeps its queue filled. The switch core does
return every credit, only slowly. The same happens to a head that waits for a
table entry while younger pinned heads keep the counts of the full table above
zero. Rumur's liveness only asks that some path drains, so the models above
cannot show this. We found it with copies of the pipeline model that have two
rows a bank, routing entries with one candidate each and a fixed input: lane
0 sends a pinned entry in every cycle in which it is ready, lane 1 sends one
header, and the core returns one credit of the pinned port every four cycles.
In the first copy lane 1's header is a management header that waits for the
hop credit of port 0, to which lane 0's entry is pinned. In the second, a
table of one entry is held by lane 0's entry on port 1, and lane 1's header
is a new entry for port 0. In both copies rumur's liveness check shows that
lane 1's header never leaves.

At full size the bench case is:

.. list-table::
   :header-rows: 1

   * - cycle
     - stimulus
   * - before
     - entries X and Y both list port 3 only. The core returns no port-3
       class-0 credit until cycle 60
   * - 0 to 19
     - lane 0 accepts Y1 to Y20, lane 1 is idle
   * - 20
     - lane 0 accepts Y21 and lane 1 accepts X. Lane 0 then offers Y22, Y23
       and so on in every cycle in which it is ready, and lane 1 offers
       nothing more
   * - from 60
     - the core returns one port-3 class-0 credit every four cycles

The cycles below are those of release 1.0, with ``CREDIT_INIT`` = 16. Release
1.1's bench runs the same test on the patched copy with 20 credits, where it
passes as well (``make test-eco``, run r18); its cycle by cycle account was
not written down again.

Y1 pins Y to port 3 in cycle 9. Y1 to Y16 spend the 16 dequeue credits, and
Y17 to Y20 fill the four bank-0 rows of the queue, so the hop credit is -4. In
cycle 29 Y21 waits for a bank-0 row and X waits for a hop credit. From cycle 65
each returned credit frees one bank-0 row, the next Y header takes it two
cycles later, and the hop credit stays at -4 or -3. Y22 and every later Y
header pass X, because X is the one older header of lane 1 and of another
routing entry. Without the pass rule, X waits as long as lane 0 sends Y.

After this finding a further condition on passing was added to the ports
specification and the RTL: a younger head does not pass an older head that
waits for a table entry, and does not take a port that is a candidate of a
waiting unpinned older head. The pipeline model contains this rule, and both
copies with the fixed input then let lane 1's header leave. In the bench case
Y22 then waits from cycle 69, the hop credit climbs by one with each return,
and X is granted in cycle 83 and presented in cycle 86. The testbench runs
this case as ``starve_pass``. Forbidding every pass of an unpinned older head
is a simpler rule that passes as well, at a cost in throughput when a head
waits for a port without credit.

What the models leave out
=========================

- Decode errors and the completion buffers, table access slots, SEC-DED,
  both resets, configuration, and with it a pinned port that is no longer a
  candidate after a rewrite.
- The second message class, ports beyond two and queues beyond one row a
  bank. With one row a grant and a pick report never meet on one row count,
  and the starving case above needs two.
- In the pipeline model, a second routing entry that uses the table. Two
  heads that both need a new table entry are therefore not reached there,
  and the flows outside the model stand in for the other table users. Two
  routing entries with the management window and a table of one passed 17
  million states in 15 minutes without finishing, and two routing entries
  with a table of two passed 14 million. The message model has three entries
  and a table of two, but no cycles.
- The switch core returns at most one credit a cycle in the pipeline model,
  so two returns on one counter in one cycle are not reached.
- Stages 0 to 7 of the lanes, folded into stage 8. The age FIFO value is
  pushed at acceptance rather than on the registered acceptance pulse.
- Fairness. A header that waits while other traffic keeps moving is found
  only with the fixed-input copies described under `Counterexamples`_, which
  are not part of ``make model``.
