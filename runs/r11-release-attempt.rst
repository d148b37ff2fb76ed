=====================================================================
r11: make signoff of both revisions from a clean clone (release try)
=====================================================================

Run r11 was one ``make signoff SIGNOFF_ARGS="--record --release"`` in a fresh
clone of d3b0b67 with an empty build folder and an empty home, building both
revisions side by side (detailed routing, the ECO and sign-off under one lock).
It ended with exit status 2 after 3 h 29 min (12,561 s), for two reasons:

1. Sign-off refused the combination of ``--record`` and ``--release`` at the
   start of both revisions' sign-off ("CI and releases compare figures with
   the record; write it in a run of your own"), so neither sign-off ran, and
   the workload figures of the routed netlists found no gate simulation to
   read. ``make release`` (0347aba) now runs the release bars as a run of
   their own.
2. The final revision's post-route ECO left a hold miss (below), which the ECO
   now repairs in further rounds (99a3803).

Every other step ran: both revisions to GDS and views, the project's own
scripts, and the comparison of pins and macros between the two routed
databases (die, 951 pin shapes and 14 macros identical).

Stage wall times
================

Start and end (UTC) and wall time including the wait for the lock.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final
   * - synthesis
     - 175 s
     - 181 s
   * - floorplan, scan swap, placement, scan stitching
     - 309 s
     - 290 s
   * - clock tree, hold repair and check
     - 1,417 s
     - 2,372 s
   * - global route
     - 1,710 s
     - 1,841 s
   * - detailed route, 12 threads
     - 2,039 s (01:41 to 02:15)
     - 2,991 s (01:59 to 02:49, 16 min of it waiting)
   * - ECO
     - 3,729 s (02:15 to 03:17)
     - 4,109 s (02:49 to 03:57, two detail attempts after DRT-1231)
   * - final views, hand-off views
     - 19 s, 169 s
     - 17 s, 217 s
   * - sign-off (refused) and own scripts
     - 2,604 s (sign-off stopped at once; the rest is the own scripts and the wait)
     - 542 s

Base revision
=============

Synthesis, placement and the clock tree gave files byte for byte those of
r09 (netlist, placed and scan databases, tree database, hold-repaired
database). From global routing on, the databases differ from r09's in their
bytes, while every figure of the global route, detailed route and ECO logs
is the same (the logs differ only in run times). The sign-off of this build
with the release bars, as a run of its own on the clone
(``signoff run ... -D revision=base --release``), ended
``SIGNOFF PASS pbr_decoder-base: 29 passed``, with the record check passing
17 of 17 figures against r09's rows: setup +3.1 ps, hold +2.3 ps, 104.05 mW,
wire length 513,220 um. Every own script of the base passed in r11 (scan shift
of 16 chains and 4,100 bits, reset simulation of the RTL and of the routed
netlist with the four age-counter flops proven, reset paths, floorplan and
scan check, coordinates, insertion match -14.6 ps SS and -5.8 ps FF), and
the workload figures of the routed netlist read 2.00 headers a cycle and 12
cycles from that release run's gate simulation.

Final revision
==============

The tree's new stray-register step moved ``u_hop_select.occupancy[0][31]``
(126.6 ps of clock slew on placement estimates) from a level-5 trunk net to a
buffer leaf 7 um away. The port-register rule moved 69 registers, at most two
a leaf a round, and left port registers within 26.4 ps of the mean after the
tree (f09: 38.0 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - f09
     - r11
   * - port registers from the mean after hold repair, SS (flow view)
     - 38.3 ps
     - 23.8 ps
   * - hold repair at the tree: endpoints, worst, buffers reported
     - 2,141, -79.7 ps, 198
     - 2,110, -62.0 ps, 2,564 (the resizer's count; cells after the tree
       71,168 against f09's 71,243, design area 15,887 against 15,893 um2)
   * - setup after hold repair, SS, placement estimates
     - +2.1 ps
     - -6.9 ps
   * - setup after global route and repair rounds
     - -10.3 ps (three rounds)
     - -7.0 ps (two rounds)
   * - detailed route
     - 0 violations
     - 0 violations
   * - extracted, before the ECO
     - +0.4 ps SS, +2.4 ps FF, no slew miss
     - +7.8 ps SS, +2.7 ps FF, 3 data-slew misses (a 372 ps slew against
       320 ps on the net of ``u_cfg_regs.g_stage[0].value[27]``)
   * - extracted, after the ECO
     - unchanged (no miss)
     - +8.1 ps SS, **-27.8 ps FF**, 4 hold misses

The ECO's slew repair inserted 6 buffers on 4 nets and sized one cell, and
hold repair then added 21 hold buffers. One of the split nets was the QN net
of ``g_lane[0].u_lane.tbl_wdata[25]_reg``, whose load fell from 16.9 fF to
0.18 fF. Hold repair still timed that net on its old extracted load, so it
saw the register's path to four SRAM write-data inputs (two segment tables,
the target and the route table of lane 0) about 56 ps slower than it is
after the split: routed and extracted again, the path missed hold by 27.8 ps
at the fast corner. The ECO now reads its own extracted reports after a
round and repairs again from that round's block while a miss is left, up to
three rounds (``scripts/eco_clean.sh``, 99a3803). Run r12 continued the
final revision from r11's routed database with that change; the machine was
stopped during its first ECO round, and it left no figure.

Clock-pin slew and the other checks of the final revision were not judged in
r11, since its sign-off did not run.
