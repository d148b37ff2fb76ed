=====================================================================
r26: the post-route ECO's hold view, tried on r25's final revision
=====================================================================

Run r26 reads why the final revision's post-route ECO in r25 stopped short of
its hold margin, and tries the ECO of commit 2fa3ef0 on r25's routed final
block. It ran by hand on 2026-12-24 from 14:10 to 14:56 UTC, in a checkout of
2fa3ef0 whose build folder was a copy of r25's (the clone of 6728080 that was
continued at 1c601e5). Every stage up to detailed routing kept its database,
since ``make`` keys stages on the content of their inputs and none had changed;
the ECO and everything after it ran again. It is not a clean run, and the
release needs one (r27).

Cause
=====

- In r25 the final's routed block read hold +1.8 ps at FF (one corner a
  session) and setup +12.7 ps at SS, so the repair changed nothing. The detail
  step still removed and drew again the net of the pin listed for release 1.0
  in ``flow/eco_access_final.txt``, and that reroute moved its neighbours:
  ``scan_in[0]`` to ``g_lane[0].u_lane.s1_copies[59]_reg/SI`` went from +1.8 to
  -1.1 ps.
- The repair's session has both corners loaded. The SDC sets the port budgets
  with ``at_mean_arrival``, which picks the register nearest the clock's mean
  at every loaded corner. With two corners that is not the register that the
  fast corner alone picks, so the input delay starts later. The repair's view
  read this path +1.5 ps, 2.6 ps better than the fast report.
- ``repair_timing -hold`` then stopped at +1.45 ps in its own view
  (RSZ-0064), although the path has 46.6 ps of setup at SS. It added 30 hold
  buffers in round 2 of r25's continuation and one in round 3, and the
  endpoint stayed there.

Change (2fa3ef0)
================

- A round whose repair changed nothing leaves the routed block as it is, with
  its fill. The access list is used only when a round has nets to route.
- The one-corner reports before each round list every endpoint whose hold is
  below the repair's margin (5 ps; 15 ps at SRAM inputs). Each listed endpoint
  must gain its shortfall in the repair's view. Where the hold repair gave less,
  a delay cell (HB1xp67 or HB2xp67, RVT) goes before the pin, the smallest
  that gives the gain while setup at the endpoint keeps 10 ps, at most three a
  pin.

Results
=======

- ``make eco`` on r25's ``5_route.odb``: no miss in the reports before it
  (hold +1.8 ps at FF, setup +12.7 ps at SS). The repair found nothing, the
  detail step routed nothing, and the reports after it were equal. The
  threshold-swap stage made 0 swaps.
- ``signoff run`` (no ``--record``): ``SIGNOFF PASS pbr_decoder-1.1-final: 30
  passed``. Setup +12.7 ps at SS and hold +1.8 ps at FF, 62,777 cells
  synthesized and 71,218 placed, cell area 9,807.9 um2, IR 1.25% (8.77 mV) at
  104.33 mW, port skew 35.2 ps, clock-pin slew 43.0 ps.
- The own scripts all pass. Scan shift: 16 chains, 4,111 bits. Reset
  simulation of the patched RTL and the routed netlist, with six flops resolved
  by proof. Reset paths. Floorplan and scan check: utilization 53.9%, SLVT 1.3%.
  Coordinates. Workload figures of the routed netlist at d = 4: 2.00 headers a
  cycle. Die, pins and macros identical to release 1.0's floorplan. Insertion
  match: ``clk - aclk`` -12.0 ps at SS and -3.8 ps at FF. Port registers at SS
  lie -20.5 to +29.9 ps from the ``clk`` mean and -9.8 to +13.7 ps from the
  ``aclk`` mean.
- The delay-cell step was tried by hand on r25's database after round 1
  (hold -1.1 ps at FF), with ``ECO_MISS=1``. The reports listed 34 endpoints.
  The slew repair split 4 nets and the hold repair added 30 buffers, leaving
  ``s1_copies[59]/SI`` at +1.45 ps in its view. An HB1xp67 before that pin
  took it to +12.8 ps (it needed +6.1 over +1.5), with setup +21.7 ps. One
  more endpoint (``u_window_match.base_all[151]_reg/SI``) got an HB1xp67 too.
  That database was not routed, so no routed figure comes from this step.

Not run or not checked
======================

- Detailed routing, extraction and sign-off of the repaired database with the
  delay cells.
- The base revision at 2fa3ef0 (r27 builds both).
