======================================================================
r13: make signoff from a clean clone, final revision to its ECO rounds
======================================================================

Run r13 started one ``make signoff SIGNOFF_ARGS=--record`` of both revisions
in a fresh clone of 0d7f93b, with an empty build folder and an empty home, at
05:04 UTC. It was meant as the release run of 1.0. It did not finish:

1. This machine ran every stage 1.7 to 2.3 times slower than r11's (table
   below). At that pace the two revisions, whose detailed routes, ECOs and
   sign-offs take one lock in turn, would have needed about eight hours, and
   the run would not have ended in the time it had. The base revision, signed
   off in r09 and passed again with the release bars in r11, was therefore
   stopped at 06:45, 29 minutes into its global route, and the final revision
   went on alone with the whole machine.
2. The final revision was stopped in its ECO, at the state given under "ECO"
   below, before its views and sign-off.

Nothing of r13 was signed off, and release 1.0 was not tagged.

Stage wall times
================

Wall time, lock wait included. r11 ran the same commands on the same inputs
(its stages gave byte-identical databases up to the clock tree, and equal
figures after it).

.. list-table::
   :header-rows: 1

   * - stage
     - base, r13
     - final, r13
     - final, r11
   * - synthesis
     - 402 s
     - 437 s
     - 181 s
   * - floorplan, scan swap, placement, scan stitching
     - 602 s
     - 560 s
     - 290 s
   * - clock tree, hold repair and check
     - 3,264 s
     - 4,941 s
     - 2,372 s
   * - global route
     - stopped after 29 min
     - 3,425 s
     - 1,841 s
   * - detailed route, 12 threads
     - not run
     - 3,575 s (0 violations, peak 27.5 GB)
     - about 2,030 s without the lock wait
   * - ECO
     - not run
     - see "ECO"
     - about 2,400 s without the lock wait (one round, two detail attempts)

In the clock tree stage, 7 to 9 minutes go to the tree and the rest to the
hold stage (repair and hold buffering with placement estimates).

Final revision up to the ECO
============================

Every figure up to the routed and extracted block equals r11's: the stray
register ``u_hop_select.occupancy[0][31]`` (126.6 ps on a level-5 trunk net)
moved to a buffer leaf 7.0 um away; the port-register rule moved 69 registers
and left them within 26.4 ps of the mean after the tree, 23.8 ps after hold
repair (slow corner, flow view); hold repair at the tree found 2,110 endpoints
at worst -62.0 ps; setup -6.9 ps after hold repair; global route -40.7 ps,
then -22.6 ps and -7.0 ps after two repair rounds (the first round's
incremental route stopped with GRT-0228 and was routed afresh); detailed route
0 violations; extracted before the ECO +7.8 ps at SS and +2.7 ps at FF with
three data-slew misses.

ECO
===

The ECO ran from 08:40 on the flow of 0d7f93b (rounds while a miss is left,
99a3803). Times are UTC.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - extraction and reports of the routed block
     - 08:40 to 08:45
     - +7.8 ps setup (SS), +2.7 ps hold (FF), 3 data-slew misses
   * - round 1, repair
     - 08:45 to 08:50
     - slew repair: 6 buffers on 4 nets, 1 cell sized; hold repair: 26
       endpoints, 21 hold buffers; 68 nets to route; view after repair +7.8 ps
       setup, +5.0 ps hold, no slew miss
   * - round 1, detailed route, attempt 1
     - 08:50 to 09:25
     - stopped with DRT-1231 at ``u_queue_manager.row_entry[1][484]_reg/SI``
   * - round 1, detailed route, attempt 2
     - 09:25 to 10:05
     - 0 violations, 0 antenna violations, peak 27.7 GB
   * - round 1, extraction and reports
     - 10:05 to 10:12
     - SS: setup +8.1 ps, hold +11.3 ps; FF: setup +82.8 ps, **hold -27.8 ps**
       on 4 endpoints (TNS -79.2 ps), no slew miss
   * - round 2, repair
     - 10:12 to 10:18
     - hold repair: 8 endpoints, 5 hold buffers, 9 nets to route; view after
       repair +5.0 ps hold
   * - round 2, detailed route
     - from 10:18
     - stopped at 10:20 (below)

Round 1 ended exactly as r11's ECO: the four hold misses run from
``g_lane[0].u_lane.tbl_wdata[25]_reg`` to the write-data inputs of lane 0's
two segment tables, target table and route table (-27.8, -23.4, -14.6 and
-13.3 ps), through the QN net ``_009581_`` that the slew repair had split.

Estimating the split nets again
===============================

A probe on r13's routed block (the repair step's commands with reports on
that net) showed the cause. After ``repair_design`` the net ``_009581_`` still
carried its extracted wire capacitance of 16.3 fF, although its only loads
left were an inverter and the new slew buffer 1 to 2 um away, and the path
to the SRAM inputs still read +27.3 ps of hold. ``est::estimate_parasitic_net``
on the net gave 0.28 fF. The repair step now estimates every net whose pins
the slew repair changed, new nets included, and invalidates the delays before
timing repair (a1c2def). Its repair step on r13's routed block, as a run of
its own: the 10 changed nets estimated again, the view after the slew repair
showed hold at -37.1 ps on 8 endpoints (hidden before), hold repair found 32
endpoints instead of 26 and left +5.0 ps, with 35 cells added instead of 32.

To learn whether that round comes out clean after routing, its detailed
route started at 10:05 on the same machine, with the DRT-1231 pin of r13's
first attempt given to it from the start (the flow finds that pin itself in
a first attempt). Since two ECO routes need about 55 GB together, r13's own
second round was stopped at 10:20 in favour of it. The route ended at 10:52
with 0 violations and 0 antenna violations, and its extraction and reports
(10:52 to 10:57) read SS: setup +8.1 ps, hold +11.3 ps; FF: setup +82.8 ps,
hold +5.0 ps; no slew or capacitance miss. ``scripts/eco_clean.sh`` found no
miss, so the flow of a1c2def ends the ECO after one round on this block. The
final stage, views and sign-off did not run on it, and it is not kept.
