====================================================================
r24: release 1.1 laid out anew from the patched copy, both revisions
====================================================================

Run r24 is one ``make signoff SIGNOFF_ARGS=--record`` of both revisions in a
fresh clone with the build folder linked to an empty folder and an empty home,
started at 22:19 UTC on 2026-12-23 at 44caf24 and brought forward with ``git
pull`` before each stage that a later commit touched (the bench of the patched
copy, the sign-off configuration and the own checks before any of them ran,
and the threshold-swap stage of d3cd1f7 before the final views). ``make``
keys every stage on the content of its inputs, and no input of a stage that had
ended changed. The design is the released RTL with ``eco/credit20.patch`` and
``eco/axi_reset.patch`` applied (``make eco-src``). The machine runs synthesis
2.9 times faster than r15's (137 s against 397 s).

Stage wall times
================

From ``build/signoff/times.txt`` (UTC). Detailed routing, the ECO and the
sign-off run take one lock in turn.

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final
   * - synthesis
     - 265 s (63,088 cells by Yosys)
     - 273 s (62,791)
   * - floorplan, scan swap, placement, scan stitching
     - 20 s, 4 s, 331 s, 6 s
     - 17 s, 3 s, 362 s, 5 s
   * - clock tree, hold repair and check
     - 2,103 s; setup +8.3 ps, hold +1.5 ps at SS
     - 2,289 s; setup +2.5 ps, hold +0.1 ps
   * - global route with repair
     - 1,324 s; setup +0.2 ps, hold +1.2 ps (estimate)
     - 2,534 s; setup +7.1 ps, hold -3.9 ps (estimate)
   * - detailed route, 12 threads
     - 2,105 s, 0 violations, peak 26.3 GB
     - 2,437 s, 0 violations
   * - post-route ECO (three rounds at most)
     - 7,038 s, three rounds (see below)
     - 6,940 s (88 min of it waiting for the lock): one round, no miss (setup +11.4 ps, hold +2.6 ps), one net drawn again for the pin in ``flow/eco_access_final.txt``
   * - threshold swaps (``make eco_vt``)
     - 222 s: 56 swaps, setup -44.4 to +0.1 ps at SS, hold +5.1 ps at FF
     - 0 swaps, setup +11.2 ps at SS, hold +2.6 ps at FF
   * - final views, hand-off views
     - 30 s, 699 s
     - 175 s, 930 s
   * - ``signoff run --record``
     - 1,123 s
     - 1,528 s (7 min of it waiting for the base's)

Base ECO: estimates that did not hold
=====================================

The routed base read -13.0 ps at SS on 16 endpoints, hold +3.2 ps. Each ECO
round mended setup on its estimate, and each detailed route of the changed nets
took the gain back:

.. list-table::
   :header-rows: 1

   * - round
     - extracted at its start (SS setup)
     - repair
     - its estimate
   * - 1
     - -13.0 ps (``table_port[0][63]``)
     - 2 threshold swaps, 38 cells added (hold), 83 nets routed
     - +5.8 ps
   * - 2
     - -16.6 ps (``dsc0_hdr[103]``)
     - 10 resized (4 up, 6 threshold), 2 hold buffers, 18 nets
     - +0.3 ps
   * - 3
     - -15.3 ps (``dsc0_hdr[103]``)
     - slew repair: one BUFx24 in series on net17796 (109 loads, 96 fF,
       the fanout of ``u_queue_manager.bypass[0][0]``), 2 nets
     - +5.2 ps
   * - after round 3
     - -44.4 ps, TNS -933 ps (``dsc0_hdr[103]`` through the new buffer)
     -
     -

The net that the slew repair split had no slew violation after round 2 (0
violations); it came within the repair's 10% slew margin. The upsized cells of
round 2 sit on that net, whose wires were drawn again. The first detailed route
of round 1 also stopped with DRT-1231 on
``u_queue_manager.row_entry[0][72]_reg/SE``, and the retry with that net
unrouted went through.

Fix: ``flow/eco_vt.tcl`` (d3cd1f7) swaps threshold voltages only, on the
ECO's database and its extraction, which a swap keeps valid. Each swap is
kept if its endpoint gains. On the base: 56 swaps in one pass, setup -44.4 to
+0.1 ps at SS, hold +5.1 ps at FF unchanged, 791 SLVT cells of 70,550. The
stage fails when hold at the fast corner falls below its margin, and ``make
eco-vt-fault`` sees it fail at a margin of 10 ps.

Sign-off
========

Both ended ``SIGNOFF PASS``, 29 passed each, with ``--record`` (figures in
``runs/signoff.csv``); antenna, rebuilt, levels, faults and record had nothing
to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup at SS / hold at FF, both modes
     - +0.067 ps (``bypass[0][0]`` to ``dsc1_hdr[60]``) / +5.1 ps
     - +11.2 ps / +2.6 ps
   * - cells synthesized (sign-off count)
     - 63,074
     - 62,777
   * - frozen against release 1.0's floorplan
     - pins, pin order, outline, M8, V8, M9: 0 changes
     - the same
   * - equivalence, RTL, crossings, structure
     - pass
     - pass
   * - gate simulation (synthesized and routed, 12 runs each)
     - 24 of 24, ``rst_core_axi`` among them
     - 24 of 24
   * - coverage, mutants
     - 100% lines and branches; 30 of 30, 20 of 20
     - 100%; 30 of 30, 20 of 20
   * - static IR drop, power
     - 1.24% (8.68 mV) at 104.18 mW
     - 1.25% (8.76 mV) at 104.32 mW
   * - port skew at SS, clock-pin slew at TT
     - 17.0 ps, 35.9 ps
     - 34.4 ps, 39.0 ps
   * - DRC, LVS
     - 0 violations, pass
     - 0 violations, pass

Own scripts (``make own-checks``, after the sign-off run): scan shift (4,099
and 4,111 bits), reset simulation of the patched RTL and of each routed
netlist (4 and 6 age-counter flops resolved by proof), reset paths, the
floorplan and scan check (utilization 53.8% and 53.9%, SLVT 1.1% and 1.2%),
coordinates, the workload figures of the routed netlist at d = 4 (2.00 headers
a cycle, 12 cycles from the accepting edge), and die, 951 pin shapes and 14
macros identical to release 1.0's floorplan and between the revisions all
pass. The insertion match of ``clk`` and ``aclk`` at the port registers
fails in both: -30.4 ps (base) and -30.9 ps (final) at SS against 30 ps, and
-15.4 and -16.3 ps at FF. It stands in ``signoff/pending``.


Not run or not checked
======================

- The run was not continuous: the base's loop was stopped while its sign-off
  run waited for the lock, the clone was brought to d3cd1f7, and the base's
  remaining stages (threshold swaps, final views, hand-off views, sign-off
  run, own scripts) ran by the same make targets one after the other, the
  sign-off run under the lock. The final's loop ran to its end. ``make
  signoff`` therefore exited 1, for the base's stopped loop and the insertion
  match of both revisions.
- ``signoff run --release`` ran on both revisions afterwards, the two side by
  side (the commands of ``make release``), and ended ``SIGNOFF PASS``, 30
  passed each, with the recorded figures equal.
- Why the ``aclk`` tree came out about 30 ps longer than the ``clk`` tree at
  SS in both layouts (release 1.0: 14.6 and 22.9 ps) was not read.
- The base's setup of +0.067 ps rests on the threshold swaps, timed on the
  extraction of the ECO's database; sign-off's extraction read the same.

