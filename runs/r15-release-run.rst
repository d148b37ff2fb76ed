=====================================================================
r15: make signoff of both revisions from a clean clone (release 1.0)
=====================================================================

Run r15 is the release run of 1.0: one ``make signoff SIGNOFF_ARGS=--record``
of both revisions in a fresh clone of fa75612, with the build folder linked to
an empty folder and an empty home, started at 19:34 UTC. Before it,
``rsync -rlcni --exclude pending`` of the locked limits into the clone listed
no file, so the clone's limits are the lock's.

fa75612 differs from e6b0ca6 (r14's sign-off) only in the Makefile's sign-off
recipes (``signoff run`` takes the routing lock, the project's own scripts run
after it outside the lock, ``make release`` runs the revisions one after the
other), in the final revision's ECO inputs (6148dda: the DRT-1231 pin of r13
and r14 is listed for the first detailed-route attempt), and in documents and
run records. Every input of the base revision's stages is e6b0ca6's.

This machine runs the stages at r13's pace (1.7 to 2.3 times slower than
r11's). The two revisions' detailed routes, ECOs and sign-off runs take one
lock in turn, and together they need more time than one working period here
gives. The run was therefore stopped by hand, with SIGTERM to make (which
deletes the target that it was building), at 00:52 UTC, and is continued by
the same command in the same clone and build folder. ``make`` keys every stage
on the content of its inputs, so the stages that had ended stand and are not
run again; the stage that was running when the run stopped starts again from
its beginning. Nothing of r15 is signed off yet, and release 1.0 is not
tagged.

Stage wall times, first part
============================

Start and end (UTC) and wall time, lock wait included, from
``build/signoff/times.txt`` (the continued run writes this file afresh, so the
first part's times are kept here).

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final
   * - synthesis
     - 397 s
     - 411 s
   * - floorplan, scan swap
     - 31 s, 9 s
     - 36 s, 5 s
   * - placement, scan stitching
     - 550 s, 8 s
     - 516 s, 8 s
   * - clock tree, hold repair and check
     - 3,277 s (19:50 to 20:45)
     - 4,931 s (19:50 to 21:12)
   * - global route
     - 3,411 s (20:45 to 21:42)
     - 4,019 s (21:12 to 22:19)
   * - detailed route, 12 threads
     - 3,997 s (21:42 to 22:48; 0 violations, peak 26.8 GB)
     - 5,366 s (22:19 to 23:48, 29 min of it waiting for the lock; 0
       violations, peak 26.8 GB)
   * - ECO
     - 6,789 s (22:48 to 00:41, 60 min of it waiting for the lock; detailed
       route of 69 nets 33 min, 0 violations, peak 27.6 GB)
     - started 00:47 (after the lock), stopped at 00:52 in its first repair
   * - final views, hand-off views
     - 45 s, 420 s (00:42 to 00:49)
     - not run
   * - sign-off run, own scripts
     - waiting for the lock at the stop; not run
     - not run

Figures so far
==============

Every figure logged so far equals r14's (and r13's for the final revision),
stage by stage:

- synthesis: both netlists byte for byte those of r14;
- placement: the base's and final's placed databases differ from r14's in
  their bytes, because detailed placement mirrored one instance more or less
  (DPL-0020: base 21,857 against 21,856, final 22,690 against 22,691) and the
  HPWL after it differs in its last digit; the base's scan-stitched database is
  byte for byte r14's again, the final's is not. From here on, figures are
  compared, not bytes;
- clock tree and hold repair, slow corner: base setup +12.7 ps, hold +25.5
  ps; final setup -6.9 ps, hold +16.4 ps (as r13 and r14); port registers
  within 17.5 ps (base) and 23.8 ps (final) of the mean clk insertion;
- global route: base -31.7, -10.6, +0.2 ps after two repair rounds; final
  -40.7 ps, round 1's incremental route stopped with GRT-0228 and was routed
  afresh, -22.6 ps, -7.0 ps (as r13 and r14);
- detailed route: 0 violations in both;
- ECO, base, before repair: SS setup -4.7 ps, hold +21.2 ps; FF hold +0.5 ps;
  repair: 20 SRAM clock pins given 10 ps more hold, 5 nets changed by the
  slew repair estimated again, 33 cells added and 1 resized, 69 nets routed;
  after it, extracted: SS setup +3.1 ps, hold +21.2 ps; FF setup +89.9 ps,
  hold +2.3 ps (as r14 and r09);
- ECO, final, before repair: SS setup +7.8 ps, hold +11.1 ps; FF setup
  +83.3 ps, hold +2.7 ps (as r13 and r14);
- the base's GDS, netlist, LEF abstract, Liberty models of three corners,
  SPEF of three corners and SDC of both modes were written
  (``build/base/views``, 12 files with their SHA256SUMS).

What is left
============

The continued run, ``make signoff SIGNOFF_ARGS=--record`` in the same clone
and build folder, has to do: the final revision's ECO, final views and
hand-off views; ``signoff run --record`` on each revision (under the lock);
the own scripts of each; and the comparison of both routed databases' pins
and macros. Then ``make release`` runs ``signoff run --release`` on each
revision. At this machine's pace that is about 4 h 30 min in all (the final's
ECO about 80 min with the listed pin, the base's sign-off run about 35 min,
the final's about 55 min, and the release runs about 100 min), which fits one
working period when it starts at its beginning. If the build folder is lost,
r15 starts again from an empty one.
