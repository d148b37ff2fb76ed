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

The ECO started at 08:40 from the routed block. Its first round's repair
matched r11's: slew repair inserted 6 buffers on 4 nets and sized one cell,
hold repair found 26 endpoints and inserted 21 hold buffers, and 68 nets were
left to route (the view after repair, with the changed nets on their global
route: +7.8 ps setup, +5.0 ps hold, no slew miss). Its first detailed route
started at 09:10.
