==================================================================
r27: release 1.1, both revisions, one clean make signoff at 2fa3ef0
==================================================================

Run r27 is one ``make signoff SIGNOFF_ARGS=--record`` of both revisions in a
fresh clone of 2fa3ef0, with the build folder linked to an empty folder and an
empty home. It started at 14:15 UTC on 2026-12-24 and ended at 17:59 UTC
(13,445 s, ``build/signoff/times.txt``). Nothing was pulled while it ran. It
exited 0: both revisions ended ``SIGNOFF PASS``, every own script passed, and
the two revisions' die, pins and macros compared identical.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - stage
     - base (s)
     - final (s)
   * - synth
     - 158
     - 165
   * - floorplan
     - 11
     - 11
   * - release-floorplan
     - 94
     - 98
   * - scan
     - 2
     - 2
   * - place
     - 195
     - 205
   * - scan_stitch
     - 2
     - 2
   * - cts
     - 1,757
     - 2,097
   * - global
     - 1,468
     - 2,810
   * - route
     - 2,190
     - 2,817
   * - eco
     - 4,099
     - 2,231
   * - final
     - 204
     - 192
   * - views
     - 748
     - 874
   * - signoff-run
     - 1,129
     - 1,587
   * - own-checks
     - 408
     - 352

The routing, ECO and sign-off stages share one lock, so their times include
the wait for the other revision.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - ``signoff run --record``
     - ``SIGNOFF PASS pbr_decoder-1.1-base: 29 passed``
     - ``SIGNOFF PASS pbr_decoder-1.1-final: 29 passed``
   * - setup at SS, hold at FF, both modes, extracted
     - +6.7 ps, +4.6 ps
     - +12.7 ps, +1.8 ps
   * - post-route ECO
     - one round: the reports before it read setup -3.9 ps at SS; 50
       endpoints listed below their hold margin; slew repair on 4 nets, 46
       cells added, 0 delay cells; after it setup +6.7 ps and hold +4.6 ps,
       no miss; 0 threshold swaps
     - no miss before it (setup +12.7 ps, hold +1.8 ps): the repair changed
       nothing and the block went on as routed; 0 threshold swaps
   * - cells, synthesized and placed; cell area
     - 63,074 and 70,959; 9,779.6 um2
     - 62,777 and 71,218; 9,807.9 um2
   * - utilization (own check); SLVT share
     - 53.8%; 1.0% (681 of 70,551)
     - 53.9%; 1.3% (890 of 70,810)
   * - IR drop and power
     - 1.24% (8.68 mV) at 104.17 mW
     - 1.25% (8.77 mV) at 104.33 mW
   * - port skew at SS; clock-pin slew
     - 20.3 ps; 35.7 ps
     - 35.2 ps; 43.0 ps
   * - ``clk - aclk`` at the port registers (``make port-clocks``), SS / FF
     - -6.9 / +0.5 ps
     - -12.0 / -3.8 ps
   * - port registers from their clock's mean at SS, ``clk``; ``aclk``
     - -15.6 to +18.5 ps; -5.0 to +14.3 ps
     - -20.5 to +29.9 ps; -9.8 to +13.7 ps
   * - own scripts
     - all pass: scan shift (16 chains, 4,099 bits), reset simulation of the
       patched RTL and the routed netlist (4 flops resolved by proof), reset
       paths, floorplan and scan check, coordinates, workload figures of the
       routed netlist at d = 4, die, pins and macros identical to release
       1.0's floorplan, insertion match
     - all pass, the same list: scan shift (16 chains, 4,111 bits), reset simulation (6 flops resolved by proof), utilization 53.9%, workload at d = 4 2.00 headers a cycle

The base's figures equal r25's (6728080), whose base signed off with the same
databases up to the post-route ECO. The final's equal r26's, the hand run of
2fa3ef0 on r25's routed final block. Every stage up to detailed routing gave
the same reports as r25 in both revisions. The picture of the routed final
revision is ``runs/r27_final_route.png``.

Release run
===========

``make release`` then ran ``signoff run --release`` on each revision in the same
clone and build folder, one after the other, from 18:00 to 18:33 UTC, and exited
0: ``SIGNOFF PASS pbr_decoder-1.1-base: 30 passed`` and ``SIGNOFF PASS
pbr_decoder-1.1-final: 30 passed``, each with ``record`` 29 of 29 items passed,
so every recorded figure equals r27's.

Not run or not checked
======================

- The ECO's delay-cell step placed no cell in either revision, so no routed
  result of it exists (r26 tried it by hand, unrouted).
