=======================================
Guthrie-PBR decoder: integration notes
=======================================

The switch carries one ``pbr_decoder`` per port. Its west edge faces the port's
flit unpacker and packer, its east edge faces the switch core, and
configuration, clocks, resets and scan enter on the north edge. The block is a
hard macro of 208.98 x 139.32 um with 14 SRAM macros inside, and its core runs
from 1.08 to 207.90 um in x and from 1.08 to 138.24 um in y. The outline was
derived from the base netlist with scan at RTL freeze (plan, "Outline at RTL
freeze") and is fixed from then on. The base and final revisions have the same
outline, pins, macro placement and power grid, so the chip sees one footprint.
The placed databases of both revisions (r09 base, f09 final), their routed
databases of r11, and their final databases of r14 and of r15 (release 1.0)
carry identical die, pin and macro coordinates.

We hand over, for each revision, the netlist, GDS, LEF, Liberty at the slow,
typical and fast corners, SPEF, and the SDC of each mode (``func`` and
``shift``) at each corner. The behaviour at the ports and registers is
specified in "Guthrie-PBR decoder: ports and registers".

Clocks
======

- ``clk`` is the core clock at 1.0 GHz. ``aclk`` is the AXI4-Lite clock at
  500 MHz, divided from the source of ``clk`` outside the block, and each of its
  rising edges must coincide with a rising edge of ``clk`` at the block pins.
  No clock of the block is asynchronous to another.
- The crossing between ``clk`` and ``aclk`` is a timed path of one ``clk``
  period in each direction, signed off with both clocks arriving together at
  the pins (uncertainty 30 ps for setup and 10 ps for hold). The chip must keep
  the difference in arrival of the two pins within the hold margin that the
  block's timing report gives for these paths, or time them flat.
- In scan shift both clocks run at 100 MHz, and ``aclk`` must pulse with every
  ``clk`` pulse, rising with it. Chains pass between the two domains through
  lockup latches, so an ``aclk`` still divided in shift breaks them.

The ``aclk`` tree is much smaller than the ``clk`` tree, so the flow puts a
chain of SLVT buffers ahead of it (nine ``BUFx24_ASAP7_75t_SL`` in r09), of the
length that brings the two clocks closest at the port registers at the worse of
the slow and fast corners. The figures below are from the sign-off run of the
routed base revision (r09), with extracted parasitics. The Liberty views carry
the same insertion.

.. list-table::
   :header-rows: 1

   * - figure (r09, sign-off)
     - slow
     - typical
     - fast
   * - ``clk`` mean arrival at the registers
     - 295.9 ps
     - 229.8 ps
     - 192.6 ps
   * - ``aclk`` mean arrival at the registers
     - 312.6 ps
     - 239.3 ps
     - 201.5 ps
   * - ``clk`` - ``aclk`` at the port registers (own check)
     - -14.6 ps
     -
     - -5.8 ps

The registers of port paths lie within 15.6 ps of the mean, the clock skew is
83.0 ps and the clock-pin slew at the typical corner is at most 43.6 ps.

The final revision has its own tree, built by the same scripts. Its figures
come from the sign-off of r15 (release 1.0), equal to those of r14:

.. list-table::
   :header-rows: 1

   * - figure (final revision, r15, sign-off)
     - slow
     - typical
     - fast
   * - ``clk`` mean arrival at the registers
     - 296.6 ps
     - 230.9 ps
     - 193.8 ps
   * - ``aclk`` mean arrival at the registers
     - 325.8 ps
     - 248.1 ps
     - 208.4 ps
   * - ``clk`` - ``aclk`` at the port registers (own check)
     - -22.9 ps
     -
     - -9.4 ps

Its port registers lie within 22.2 ps of the mean at the slow corner, the
clock skew is 84.8 ps and the clock-pin slew at the typical corner is at most
46.4 ps.

Resets
======

Both resets are active low and may change at any moment. Each passes through a
two-stage synchronizer for assertion as well as release, ``rst_n`` on ``clk`` and
``aresetn`` on ``aclk``; the cycles in which the logic behind each shows its
reset state, and takes its first transfer after it, are given in the ports
specification under "Clocks and resets". Transfers that a port accepts before
its reset state shows are cut off by the reset like any other traffic in
flight. The registers reset synchronously, with their clock gates open, so the
clocks must run during reset. Each reset pin must stay low for at least three
``aclk`` cycles (6 ns), which gives every register an edge in reset. At power-up
both are asserted with the clocks running, and they may be released in either
order.

- While the core is in reset no port accepts anything. ``ing0_ready``,
  ``ing1_ready``, ``cpl0_valid``, ``cpl1_valid``, ``dsc0_valid`` and
  ``dsc1_valid`` are low, ``crd0`` and ``crd1`` are ignored, and the AXI4-Lite
  ready outputs are low.
- A core reset drops the headers in flight, the completion buffers and the
  queued descriptors, clears the pinning table, and sets both credit sets to
  ``CREDIT_INIT``. The switch core must drop this port's buffered descriptors
  and its pending credit returns on the same reset. A credit returned after the
  block leaves reset for a descriptor sent before it would raise a counter
  above the switch core's buffer space.
- Headers lost in a core reset are not reported. The port's link layer must
  treat them as lost.
- ``aresetn`` alone resets the AXI4-Lite slave. Decoding goes on with the
  configuration it has.
- The segment, target and routing tables keep their contents through both
  resets, and their contents are unknown after power-up. Software must write
  every entry that traffic can reach before traffic starts. The management
  window works from reset.

Credits
=======

The block holds one dequeue credit for each egress port and message class of
the switch core's buffer for this port. A descriptor leaves a queue only with a
dequeue credit, so every descriptor on ``dsc0`` or ``dsc1`` already holds one,
and the east edge has no ready. The switch core returns one credit on ``crd0``
or ``crd1`` for each descriptor it drains, and both credit ports may name the
same counter in one cycle. A port whose core gives no credit lets its queues
fill to eight descriptors. The flows pinned to it then wait at hop selection,
while new flows take another candidate whose hop credit (the core's credit
less the queued descriptors) is above zero.

A descriptor with ``dsc0_err`` or ``dsc1_err`` high had an uncorrectable word in
the queue store. Its header is unreliable, but its egress port and class are
right. The switch core must discard it without forwarding it and return its
credit as for any other descriptor; the block counts it in ``ECC_UNCORR``.

A descriptor is on the east pins two cycles after its dequeue pick. With a
switch core that returns a credit ``d`` cycles after that, the credit is usable
three cycles after it is on ``crdN``, at the dequeue and at hop selection
alike. One dequeue credit therefore serves a descriptor every 5 + d cycles,
and one hop credit a header every 6 + d cycles (plan, "Credit loops"). For two
descriptors a cycle into one port and class:

.. list-table::
   :header-rows: 1

   * - switch-core delay d (cycles)
     - ``CREDIT_INIT`` needed at the dequeue, 2 (5 + d)
     - at hop selection for new flows, 2 (6 + d)
     - descriptors a cycle with 16 (release 1.0)
     - with 20 (release 1.1)
   * - 0
     - 10
     - 12
     - 2.0
     - 2.0
   * - 1
     - 12
     - 14
     - 2.0
     - 2.0
   * - 2
     - 14
     - 16
     - 2.0
     - 2.0
   * - 3
     - 16
     - 18
     - 2.0 for a pinned flow, new flows 1.78
     - 2.0
   * - 4
     - 18
     - 20
     - 1.78 for a pinned flow, new flows 1.60
     - 2.0

A flow that stays pinned needs no hop credit, so its rate is set by the
dequeue column. With a longer delay one port and class gets ``CREDIT_INIT`` /
(5 + d) descriptors a cycle for a pinned flow and ``CREDIT_INIT`` / (6 + d) for
new flows. ``CREDIT_INIT`` is 16 in release 1.0 and 20 in release 1.1, in both
revisions, so that two descriptors a cycle reach one port and class at d = 4
for new flows too. The switch core must hold ``CREDIT_INIT`` descriptor buffers
for each port and class of this port, 20 from release 1.1 on. The 5-bit dequeue
credits allow ``CREDIT_INIT`` up to 31. The sustained workload of the release 1.0
testbench measures 2.00 descriptors a cycle at d = 0 to 3. The release 1.1
testbench runs it at d = 0 to 4, uniform and as one flow, and adds a phase at
d = 4 in which every header reaches hop selection unpinned on one port and
class. All of them measure 2.00 with 20 (``make test-eco``). Built with 18 the
unpinned phase reads 1.80, and with 16 the single flow reads 1.78 and the
unpinned phase 1.60 (``make test-eco-fault``).

These credits matter for both lanes. Hop selection serves the two lane heads in
acceptance order, and a younger head may pass an older head that waits only when
that head is on another routing entry and is the one older header of the other
lane not yet past hop selection. Under load a lane holds several headers, so a
head that waits for credit or queue space holds the other lane as well. A port
and class that runs short of credit therefore slows the traffic of both lanes
once its pinned flows fill the queue.

At most 32 routing entries can be pinned at once, each while any of its
descriptors is queued. A header of a 33rd waits until one entry's last
descriptor has left. A port that stops returning credits can therefore hold
the whole block once its queues are full and its flows are the lane heads.
Table accesses then wait too, because each needs a lookup slot in both lanes,
and an AXI4-Lite transfer to a table is not answered. Only the core reset frees
the lanes. Windows, the other registers and the ``CREDIT``, ``HOP_CREDIT``,
``QUEUE`` and ``PINNED`` registers stay accessible for diagnosis.

Port timing budgets
===================

A budget is the part of the cycle used outside the block. It is counted from
the mean clock arrival at the block's registers, with a ``BUFx4_ASAP7_75t_R``
driving each input and a load of 4 fF on every port. The minimum external delay
is 0 ns on every port. Each input goes to a register near its pin and each
output comes from a register near its pin, so no path runs from port to port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
   * - ``ing0_*``, ``ing1_*``
     - ``clk``
     - 0.40
     - 0.45
   * - ``cpl0_*``, ``cpl1_*``
     - ``clk``
     - 0.40
     - 0.45
   * - ``crd0_*``, ``crd1_*``
     - ``clk``
     - 0.55
     -
   * - ``dsc0_*``, ``dsc1_*``
     - ``clk``
     -
     - 0.55
   * - ``axi_*``
     - ``aclk``
     - 0.80
     - 0.80

``rst_n`` and ``aresetn`` are asynchronous and have no budget. The block holds
the path from each pin to its synchronizers within 1.0 ns.

The scan ports are timed in shift mode at the 10 ns period, where every port
has a budget of 2.5 ns in and out. ``scan_en`` and ``test_mode`` are held low in
functional operation. In functional operation ``scan_in`` reaches only scan
inputs that are not selected, but it is still timed there: it must settle within
0.70 ns of the ``clk`` edge (``scan_out`` within 0.80 ns), and keeping the scan
pins static outside shift meets both. The 0.70 ns leaves room for the hold
delay of the chain heads at the fast corner.

Pin edges
=========

Pins sit on the die edge, on M4 and M6 on the west and east edges and on M5 and
M7 on the north edge. Each pin is a minimum-width wire 0.24 um long at the edge.
The ports of a group alternate between the two layers, and the south edge has
no pins. Positions are pin centres measured from the block's south-west corner.
The exact ones are in the LEF and do not change between the revisions.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order along the edge
     - span (um, r09 placement)
     - pins
   * - west
     - ``ing0_*`` from the north
     - y 88.33 to 136.86
     - 138
   * - west
     - ``cpl0_*``
     - y 70.48 to 87.66
     - 50
   * - west
     - ``cpl1_*``
     - y 51.66 to 68.88
     - 50
   * - west
     - ``ing1_*`` to the south
     - y 2.45 to 51.22
     - 138
   * - east
     - ``dsc0_*`` from the north
     - y 70.81 to 102.42
     - 167
   * - east
     - ``crd0_*``, then ``crd1_*``
     - y 68.51 to 70.67
     - 12
   * - east
     - ``dsc1_*`` to the south
     - y 36.92 to 68.69
     - 167
   * - north
     - ``scan_en``, ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]``
       in pairs from i = 0
     - x 4.09 to 39.44
     - 34
   * - north
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - x 119.05 to 119.89
     - 4
   * - north
     - ``axi_*`` by channel (AW, W, B, AR, R)
     - x 120.46 to 157.52
     - 114

Each layer is spread over the span on its own, so two pins on different layers
can swap order where two groups meet (``dsc1_hdr[0]`` lies just north of
``crd1_valid``). On the north edge ``scan_en``,
``scan_in[15:0]``, ``clk`` and ``rst_n`` are on M5, and ``test_mode``,
``scan_out[15:0]``, ``aclk`` and ``aresetn`` are on M7. Pins of one layer lie
about 0.71 um apart on the west edge, 0.38 um on the east edge, 2.19 um for
scan and 0.66 um for the clocks, resets and AXI4-Lite. The east pins lie between
the two queue banks, which fill the north-east and south-east corners.

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to south
over the core from y 1.07 to 138.25 um. There are 38 ``VDD`` and 39 ``VSS``
straps of 1.6 um, alternating, with ``VSS`` at x = 1.28 + 5.4 k um and ``VDD``
at x = 3.98 + 5.4 k um (left edges, r09 placement). The chip's grid connects to
them from above.

M7 reservation
==============

One M7 track in three is kept free across the whole block for the switch core's
flit buses, which cross it north to south. M7 tracks run at a 0.064 um pitch
from x = 0.016 um, 3,265 of them across the block. The reserved ones lie at
x = 0.016 + 0.192 n um from the block's west edge, 1,089 tracks for n = 0 to
1,088, which leaves the block 2,176 (r09, floorplan). The floorplan writes each
reserved track as a routing obstruction of one track width over the full die
height, and the LEF leaves the same tracks free of any M7 obstruction. No wire,
via or pin of the block lands on them. At placement in r09 the 154 M7 supply
straps and the 76 M7 pins are all on unreserved tracks.

- The block must be placed on the chip's M7 track grid, at an x position that
  puts these tracks on the flit-bus tracks.
- The block may be placed upright (R0) or mirrored north to south (MX). Both
  keep the reserved tracks where they are. A west-to-east mirror would move
  them to x = 0.068 + 0.192 n, off the block's own M7 track grid, and swap the
  pin edges.
- The block routes its own signals on M2 to M6 and on the other two M7 tracks
  of each group of three. Its M7 supply straps and north-edge pins also use only
  those tracks.

Power grid
==========

Inside, the grid has M1 and M2 rails along the rows, M5 and M6 straps at a
5.4 um pitch with M5 straps at 1.08 um over each macro, one pair of single-track
M7 straps on the unreserved tracks every 2.688 um, and an M8 and M9 mesh of
1.6 um straps at a 5.4 um pitch (r09, floorplan). The M7 straps carry the
current from M8 down to M6, because a wider M7 strap would cover a reserved
track.

The block is signed off at 2% static IR drop per rail, measured from its M9
pins, with each SRAM macro modeled at 1.5 mW (21 mW for the 14 macros). The
drop of the chip's grid up to those pins adds to the block's own. The chip's
share must therefore keep the sum within the chip's budget. The routed base
revision drops 1.24% (8.67 mV) at 104.0 mW on the sustained workload at the
typical corner, of which 76.6 mW is the SRAMs' own Liberty power (r09,
sign-off); the routed final revision drops 1.24% (8.68 mV) at 104.0 mW
(r15, sign-off, as r14).

Scan
====

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains of 655 or 656 flip-flops (r09, scan stitching), with two
       lockup latches where chain 15 changes clock
   * - ``scan_en``
     - high to shift, also the test enable of every clock gate
   * - ``test_mode``
     - high for the whole test, takes both reset synchronizers out of the path

Shift runs at 100 MHz on ``clk`` and ``aclk`` together, with ``scan_en`` and
``test_mode`` high and both resets held high. The block is timed in two modes,
``func`` and ``shift``. In the RTL ``scan_out`` is low, and the chains exist
only in the netlist.

What is not signed off
======================

Both revisions are signed off in r15 at fa75612, the release run of 1.0
(``make signoff`` of both revisions from an empty build folder, then ``make
release``), with the same limits, both modes and all corners; the figures
equal those of r14 (final) and of the first sign-off r09 (base). Not signed
off:

- The SRAM macros have typical timing only, so every timing model and every
  path through a macro is an estimate at the slow and fast corners.

Views
=====

``make views REV=base`` (or ``REV=final``) writes the hand-off views of the
revision's routed block into ``build/REV/views/``. They are written again
whenever the routed database, the constraints or the view scripts change, and
they are never committed. ``SHA256SUMS`` in the same folder lists them.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made from
   * - ``pbr_decoder.gds``
     - layout
     - the final stage's stream, copied
   * - ``pbr_decoder.lef``
     - abstract
     - ``write_abstract_lef`` on the final database, M7 obstruction rewritten
   * - ``pbr_decoder.v``
     - netlist without taps and fill
     - the final stage's netlist, copied
   * - ``pbr_decoder_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models
     - ``write_timing_model``, one session a corner
   * - ``pbr_decoder.spef``, with ``_slow``, ``_typical`` and ``_fast``
       links to it
     - parasitics
     - OpenRCX with the kit's rules on the final database
   * - ``pbr_decoder_func_slow.sdc``, ``_func_typical.sdc``,
       ``_func_fast.sdc``, ``pbr_decoder_shift_slow.sdc``,
       ``_shift_typical.sdc``, ``_shift_fast.sdc``
     - constraints by mode and corner
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` with the clock
       arrivals of the routed block written in, one session a mode and corner

Abstract
--------

Every layer that the block uses is blocked over the whole outline, except M7.
On M7 the obstruction is a strip between each pair of reserved tracks, and each
reserved track keeps a free band of its wire width plus the M7 spacing on each
side (96 nm), so that a bus wire on it clears the block at minimum spacing.
``write_abstract_lef`` does not keep the reservation by itself: by default it
merges the floorplan's reservation obstructions and the block's M7 wires into
one obstruction over the layer, and with ``-bloat_occupied_layers`` it blocks
the whole layer. The build therefore writes the M7 strips itself, and it fails
when any M7 shape of the LEF, pin or obstruction, reaches into a free band, or
when the abstract's size or pin count differs from the block's.

Timing models
-------------

Each model is written in an OpenROAD session that holds only its own corner's
Liberty, with the extracted parasitics and the functional constraints. Two
details of ``write_timing_model`` decide this:

- With several corners loaded, the fast model gets the slow corner's
  clock-to-output, which would hide hold misses at the top.
- It counts the driving cell of the clock port into every arc, so the models
  are written from a copy of ``constraints/func.sdc`` without its
  ``set_driving_cell`` line. The top then times the block with its own drivers.

The build reads the three models back in OpenSTA and fails unless ``clk`` and
``aclk`` are clock pins with clock-to-output arcs in each, and every
clock-to-output delay is smaller in the fast model than in the typical one,
and smaller in the typical one than in the slow one.

Points to note when the top reads the models:

- ``clk`` and ``aclk`` carry the block's clock insertion as clock-tree-path
  arcs. OpenSTA's ``report_lib_cell`` stops with a segmentation fault on
  these arcs, while reading and timing the models works.
- The SRAM macros have a typical view only, so every model times them at the
  typical corner. The SDC's derates, the SRAMs' 10% included, do not enter
  the models, so timing at the top that rests on them is an estimate.
- ``VDD`` and ``VSS`` appear as plain input pins, which the netlist does not
  have.
- The models' area is the cells' area, not the outline's.

Constraints
-----------

The project's SDC counts each port budget from the mean clock arrival at the
registers. It gets that arrival from ``at_mean_arrival`` in the sign-off's
``sdc.tcl``, which needs the routed database and gives every input and output
delay one register near the mean as its ``-reference_pin``. The timer then adds
that register's late clock arrival to the maximum delays and its early arrival
to the minimum ones. The view SDC carries the same budgets as plain numbers, so
it reads in a timer that has neither ``sdc.tcl`` nor the database:

.. list-table::
   :header-rows: 1

   * - delay in the view SDC
     - value
   * - input, maximum
     - budget + late arrival
   * - input, minimum
     - budget + early arrival
   * - output, maximum
     - budget - late arrival
   * - output, minimum
     - budget - early arrival

The arrivals differ by corner and may differ by mode, so each mode has one SDC
a corner. They are read in an OpenROAD session that holds the routed database,
the extracted SPEF, that corner's Liberty and the project's SDC, and a comment
in the view names the register and gives both arrivals. The view also sets the
clocks propagated, which sign-off does by itself. These numbers belong to one
routed block and are written again with every new route.

The kit's Liberty puts a condition on the clock gates' arc from ``CLK`` to
``GCLK``, and with it OpenSTA passes no clock through a gate whose ``ENA`` or
``SE`` is held at 1. In shift mode, with ``scan_en`` held high, every register
behind a gate would then be untimed. Sign-off times the gates without that
condition, and the build does the same: its sessions read a copy of the kit's
sequential Liberty without it. A top that times the netlist flat in shift mode
must drop the condition as well.

The build reads every view SDC in a plain OpenSTA session with the kit's
Liberty of its corner (the sequential files as above), the netlist and the
SPEF. It fails if the SDC sources a file, defines a command or prints a
message while it is read, or if the worst setup or hold slack of any port
group (the ports of one name prefix and direction, such as the inputs of
``ing0``) differs by more than 1 ps from that of the session that read the
project's SDC. ``make views-sdc-fault`` shows the
check failing on a copy of the project's SDC, on a copy without its ``source``
line, and on a view SDC whose west inputs arrive 2 ps late.

Parasitics
----------

The kit's extraction rules (``rcx_patterns.rules``) hold a single model with no
process corners, and sign-off extracts ASAP7 with that one set as well. The
block is therefore extracted once. The three corner files are links to that
SPEF and carry the same resistances and capacitances, so the corners differ
only in their Liberty.
