====
Runs
====

One row a run that decided something. WNS and TNS are setup at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 30 ps uncertainty, ideal
clocks before the tree and extracted parasitics after routing. Cells are placed
standard cells without taps, fill or macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - r01
     - 1a96466 (NUM_WINDOWS 16)
     - placed
     - +26.5
     - 0
     - +38 (ideal clocks)
     - not run
     - not run
     - 39,793
     - 6,440
     - r01-first-placement.rst
   * - r02
     - 58ff34c (NUM_WINDOWS 24)
     - placed
     - +40.2
     - 0
     - not reported
     - not run
     - not run
     - 46,547
     - 7,189
     - r02-num-windows.rst
   * - r03
     - 6085544 (CI, clean checkout)
     - placed
     - +31.7
     - 0
     - not reported
     - not run
     - not run
     - 46,228
     - 7,293 (48.7%)
     - r03-ci-placement.rst
   * - r04
     - 8d10f8c (frozen), CTS script older than b54d85e
     - global route; detailed route stopped
     - -16.7
     - -206
     - -34.3 (scan_in paths of the flow's view)
     - 0
     - 12,555 after the first detailed pass
     - 56,383
     - 9,017
     - r04-cts-global-route.rst
   * - r05
     - 31ce5ed (flow of dc8d11b)
     - routed, GDS, full sign-off
     - -2.5
     - -2.5
     - -46.4 (scan_in chain heads)
     - 0
     - 0 router, 12 DRC markers
     - 54,665
     - 8,516
     - r05-first-route.rst
   * - r06
     - 31ce5ed (before the queue change), clock tree to a plan
     - global route (two rounds); the flow before these rounds routed in
       detail in 2 h 05 min at 12 threads with 0 violations
     - -3.9 (global route)
     - not reported
     - -26.5 (global route, flow view)
     - 0
     - not run
     - not counted
     - 7,781
     - r06-clock-tree.rst
   * - r07
     - queue change, NUM_WINDOWS 8, second freeze
     - placed
     - +30.2
     - 0
     - not reported (ideal clocks)
     - not run
     - not run
     - 65,448
     - 9,205 (49.9%)
     - r07-queue-change-placement.rst
   * - r08
     - 8d18253, queue change, scan_in budget 0.70 ns
     - global route
     - -17.8 (flow view)
     - -383
     - -10.5 (flow view)
     - 0
     - not run
     - not counted
     - not counted
     - r08-queue-change-global-route.rst
   * - r09
     - b08bf8e (R33 rule), scripts of 10d4aab in effect, base
     - routed, ECO, SIGNOFF PASS
     - +3.1 (extracted, after the ECO)
     - 0
     - +2.3 (FF)
     - 0
     - 0 router, 0 DRC markers
     - 70,902
     - 9,785 (55.8%)
     - r09-base-closure.rst
   * - f09
     - b08bf8e, final revision, scripts of 10d4aab
     - routed, no ECO needed, sign-off FAIL on clock-pin slew only
     - +0.4 (extracted)
     - 0
     - +2.4 (FF)
     - 0
     - 0 router, 0 DRC markers
     - 71,920
     - 9,880 (56.1%)
     - f09-final-layout.rst
   * - r10
     - 7cd113f, base, ``make signoff`` from a clean clone
     - SIGNOFF PASS, own scripts pass, 2 h 18 min
     - +3.1 (same database as r09)
     - 0
     - +2.3 (FF)
     - 0
     - 0 router, 0 DRC markers
     - 70,902
     - 9,785 (55.8%)
     - r10-clean-make-signoff.rst
   * - r11
     - d3b0b67, both revisions, ``make signoff`` from a clean clone
     - base: routed, ECO, SIGNOFF PASS with the release bars (run of its own);
       final: routed, ECO left a hold miss; sign-off refused --record with
       --release
     - base +3.1; final +8.1 (extracted, after the ECO)
     - 0
     - base +2.3 (FF); final -27.8 (FF, four SRAM inputs)
     - 0
     - 0 router
     - base 70,902
     - base 9,785 (55.8%)
     - r11-release-attempt.rst
   * - r12
     - 99a3803, final revision, ``make signoff REVS=final`` on r11's build
     - cut off by a machine stop in the first ECO round; no figure
     - not reached
     - not reached
     - not reached
     - r11's
     - r11's
     - r11's
     - r11's
     - r11-release-attempt.rst (last paragraph of "Final revision")
   * - r13
     - 0d7f93b, ``make signoff`` from a clean clone; base stopped in its
       global route, final on alone
     - final: routed, ECO round 1, stopped in round 2; no sign-off
     - final +8.1 (extracted, after ECO round 1)
     - 0
     - final -27.8 (FF, after ECO round 1, four SRAM inputs)
     - 0
     - 0 router
     - not reached
     - not reached
     - r13-final-eco-rounds.rst
   * - r14
     - e6b0ca6, ``make signoff SIGNOFF_ARGS=--record`` on r13's build
       (final from its ECO, base from global routing)
     - both: SIGNOFF PASS (28 passed each), own scripts pass, pins and
       macros identical; base's first detailed route killed for want of
       memory beside the final's sign-off and run again, so make exits 1
     - final +8.1, base +3.1 (sign-off)
     - 0
     - final +5.0, base +2.3 (FF, sign-off)
     - 0
     - 0 router, 0 DRC markers
     - final 71,809; base 70,902
     - final 9,871 (56.1%); base 9,785 (55.8%)
     - r14-signoff.rst
   * - r15
     - fa75612, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
       and an empty build folder, then ``make release`` (release run of 1.0)
     - both: SIGNOFF PASS (28 passed each; --release 29 passed each), own
       scripts pass, pins and macros identical, runs/signoff.csv rewritten
       unchanged; make signoff 7 h 13 min in two parts (stopped by hand at
       the final's ECO and continued in the same build folder)
     - final +8.1, base +3.1 (sign-off)
     - 0
     - final +5.0, base +2.3 (FF, sign-off)
     - 0
     - 0 router, 0 DRC markers
     - final 71,809; base 70,902
     - final 9,871 (56.1%); base 9,785 (55.8%)
     - r15-release-run.rst
   * - r16
     - adbf1ac and 6882ee2; v1.0 (571c2f0) with and without the drop's
       RTL, ``make synth REV=base`` and ``scripts/base_unchanged.sh``
     - base netlist unchanged by the drop: both pairs byte for byte equal,
       same cells by type, equivalence proven; the check fails on two bad
       copies (``make base-unchanged-fault``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - synthesized: 72,999 (24 windows, 6882ee2); 62,481 (v1.0), Yosys
       ``stat``
     - not run
     - r16-base-unchanged.rst
   * - r17
     - 94d87ee (release 1.0 RTL and scripts), ``make signoff`` up to the
       views from an empty build folder, no ``signoff run``
     - both revisions to GDS and views; every post-route ECO figure equal to
       r15's (r14's for the final after repair); not signed off again
     - final +8.1, base +3.1 (post-route ECO, extracted)
     - not run
     - final +5.0, base +2.3 (FF, post-route ECO, extracted)
     - not run
     - not run
     - not run
     - not run
     - r17-release-1.0-rebuild.rst
   * - r18
     - 6377bb2 with ``eco/credit20.patch`` (release 1.1 bench); sign-off
       configuration of 50a1960
     - ``make test-eco`` 12 of 12 in both revisions; workload at d = 0 to 4
       and the unpinned phase at d = 4 read 2.00 at latency 12; with 18 and
       16 the bench fails; function sign-off of the ECO passes lock, design,
       bench, coverage and mutants in both revisions
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r18-eco-bench.rst
   * - r19
     - release 1.0 rebuild (r17), final revision, ``5_route.odb`` and the
       ECO's ``5_eco_repair.odb``
     - cause of DRT-1231 on ``row_entry[1][484]_reg/SI``: no cell near it
       changed and its access point is unchanged; its M2 shape crosses a
       global-routing cell line by 2 nm with its only access point on the
       other side, and the stored wire meets it there
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r19-eco-pin-access.rst
   * - r20
     - ECO of release 1.1 on the base database of r17
     - edit (32 in-place swaps, 44 replacements, 20 gates in front of D for
       the 66 registers) and detailed route of 291 nets, 0 violations; repair
       by 4 threshold swaps; views and sign-off not yet run
     - -7.9 after route (``credit_q[21][2]``), +1.4 after repair (estimate)
     - not run
     - +1.7 (FF, after route)
     - not run
     - 0 router violations
     - not run
     - not run
     - r20-eco-credit-base.rst
   * - r21
     - release 1.0 rebuild (r17), final revision, the ECO's
       ``5_eco_repair.odb``
     - census of pins in r19's geometry: of 245,892 pins, 23,492 are met by
       their wire only beyond a global-routing cell line from all their access
       points and 89 on both sides, the DRT-1231 pin among them; no pre-check
       follows, the cause stays unnamed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - r21-pin-access-census.rst
   * - r22
     - release 1.0 rebuild (r17), both revisions, ``flow/eco_credit.tcl`` of
       9aac14f; base with the reroute recipe of fffe8ca
     - ECO of release 1.1: final 36 swaps, 39 replacements, 18 gates in front
       of D, 297 nets routed, no repair; base 32, 44 and 20, 291 nets, 4
       threshold swaps and 11 nets routed again; 0 cells moved in both
     - final +6.6 (SS), base +2.0 (SS), extracted
     - not run
     - final +5.0, base +1.5 (FF)
     - not run
     - 0 router violations in both
     - final 57 added, 39 removed; base 64 added, 44 removed
     - not run
     - r22-eco-credit-both.rst
   * - r23
     - patched RTL (``eco/credit20.patch`` on the released RTL), fffe8ca
     - sign-off of the ECO: final ``SIGNOFF PASS pbr_decoder-eco-final: 29
       passed`` and every own script passing; base on r20's database stopped
       at an open-net failure of parasitics, then on r22's ``SIGNOFF PASS
       pbr_decoder-eco-base: 29 passed`` (260e189), every own script passing
     - final +6.57, base +2.01
     - not run
     - final +4.99, base +1.53
     - not run
     - 0
     - final 71,827, base 70,922 placed
     - final 9,876.7
     - r23-eco-signoff.rst
   * - r24
     - released RTL with ``eco/credit20.patch`` and ``eco/axi_reset.patch``,
       44caf24 to d3cd1f7
     - release 1.1 laid out anew, both revisions, to ``SIGNOFF PASS``
       (``pbr_decoder-1.1-base`` and ``-final``, 29 passed each); base ECO
       rounds ended at -44.4, then 56 threshold swaps
     - base +0.07, final +11.2 (SS), extracted
     - 0
     - base +5.1, final +2.6 (FF)
     - 0 at global route
     - 0
     - base 70,550 placed (63,074 synthesized), final 62,777 synthesized
     - base 9,780.7, final 9,807.5
     - r24-release-1.1-layout.rst
   * - r25
     - released RTL with ``eco/credit20.patch`` and ``eco/axi_reset.patch``,
       6728080 (final's continuation at 1c601e5)
     - release 1.1, both revisions, clock tree balanced for the extraction:
       base ``SIGNOFF PASS`` (29 passed) and every own script, insertion
       match -6.9 ps SS; final stopped at the post-route ECO (hold -1.1 ps
       FF)
     - base +6.7 (SS), extracted
     - 0
     - base +4.6 (FF); final -1.1 after its ECO
     - 0 at global route
     - 0 (base)
     - base 70,959 placed (63,074 synthesized)
     - base 9,779.6
     - r25-clock-balance.rst
   * - r26
     - released RTL with ``eco/credit20.patch`` and ``eco/axi_reset.patch``,
       2fa3ef0 on r25's routed final block (by hand, not a clean run)
     - final revision: the post-route ECO leaves a block with no miss as it
       is; ``SIGNOFF PASS pbr_decoder-1.1-final`` (30 passed) and every own
       script, insertion match -12.0 ps SS, -3.8 ps FF
     - final +12.7 (SS), extracted
     - 0
     - final +1.8 (FF)
     - 0 at global route
     - 0
     - final 71,218 placed (62,777 synthesized)
     - final 9,807.9
     - r26-eco-hold-view.rst
   * - r27
     - released RTL with ``eco/credit20.patch`` and ``eco/axi_reset.patch``,
       2fa3ef0
     - release 1.1, both revisions, one clean ``make signoff
       SIGNOFF_ARGS=--record``: ``SIGNOFF PASS`` (29 passed each) and every
       own script, insertion match -6.9 and -12.0 ps SS, +0.5 and -3.8 ps FF
     - base +6.7, final +12.7 (SS), extracted
     - 0
     - base +4.6, final +1.8 (FF)
     - 0 at global route
     - 0
     - base 70,959, final 71,218 placed (63,074 and 62,777 synthesized)
     - base 9,779.6, final 9,807.9
     - r27-release-1.1-signoff.rst
