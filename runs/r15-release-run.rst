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
deletes the target that it was building), at 00:52 UTC, 5 h 18 min in, and
continued at 01:19 UTC the next period by the same command in the same clone
and build folder. ``make`` keys every stage on the content of its inputs, so
the stages that had ended stood and were not run again (each took 0 to 7 s to
check its key); the final revision's ECO, which was running at the stop,
started again from its beginning.

Result: ``make signoff SIGNOFF_ARGS=--record`` exited 0 after its second part
(6,899 s). ``signoff run`` ended ``SIGNOFF PASS pbr_decoder-base: 28 passed``
and ``SIGNOFF PASS pbr_decoder-final: 28 passed``, every own script of both
revisions passed, and the two routed databases' die, 951 pin shapes and 14
macros are identical. ``make release`` then ran ``signoff run --release`` on
each revision (03:14 to 04:03, 2,922 s): both ended ``SIGNOFF PASS``, 29
passed, with all 17 recorded figures equal. Release 1.0 is tagged ``v1.0`` on
the commit that lands this record, whose design, flow, constraints, limits
and scripts are fa75612's byte for byte (between the two, only the README,
the integration notes and the files under ``runs/`` change).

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

Figures, first part
===================

Every figure logged in the first part equals r14's (and r13's for the final revision),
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

Second part: stage wall times
=============================

From ``build/signoff/times.txt`` of the continued run (started 01:19:25 UTC).
Every stage of the first part checked its key and stood (0 to 7 s each). The
base's sign-off run waited for the lock until the final's ECO ended (54 min);
the final's sign-off run waited for the base's (16 min).

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final
   * - ECO
     - stood
     - 3,245 s (01:19 to 02:13; detailed route of the changed nets 34 min, 0
       violations, peak 28.1 GB at 12 threads)
   * - final views, hand-off views
     - stood
     - 46 s, 509 s (02:13 to 02:22)
   * - ``signoff run --record``
     - 4,702 s (01:19 to 02:38, of which 54 min waiting for the lock;
       the run itself 1,444 s)
     - 2,524 s (02:22 to 03:05, of which 16 min waiting for the lock; the
       run itself 1,572 s)
   * - own scripts
     - 644 s (02:38 to 02:48)
     - 560 s (03:05 to 03:14)
   * - pins and macros of both revisions compared
     - 03:14
     -

The second part took 6,899 s (01:19 to 03:14). With the first part's 5 h 18
min, the ``make signoff`` of r15 took 7 h 13 min of machine time in all, in
two working periods, against 3 h 29 min for one revision's release run on
r11's machine.

Second part: figures
====================

Final revision's ECO (one round)
--------------------------------

- before, extracted: SS setup +7.8 ps, hold +11.1 ps, 3 slew misses; FF
  setup +83.3 ps, hold +2.7 ps (as r14);
- repair: 20 SRAM clock pins given 10 ps more hold; 6 buffers in 4 nets for
  slew, the 10 nets that this changed estimated again; 32 endpoints with hold
  misses, 21 hold buffers; 35 cells added, 1 resized or moved; 72 nets to
  route, and the net of the pin listed in ``flow/eco_access_final.txt``
  (``u_queue_manager.row_entry[1][484]_reg/SI``) unrouted with them (as r14);
- detailed route, first attempt: 0 violations in 34 minutes. This is the first
  run to use the listed pin, and the DRT-1231 stop of r13 and r14 (44 minutes
  lost in r14) did not occur; why that pin loses its access point is still
  not known;
- after, extracted: SS setup +8.1 ps, hold +11.3 ps; FF setup +82.8 ps, hold
  +5.0 ps (as r14).

The hand-off views check passed: clock-to-output at the smallest load, clk
381.9 to 682.5 ps at SS, 293.6 to 490.8 ps at TT, 243.3 to 389.3 ps at FF,
each corner written in a session of its own; the LEF abstract blocks 0 of
1,089 reserved M7 tracks.

Sign-off with ``--record``
--------------------------

Both ended ``SIGNOFF PASS``::

    SIGNOFF PASS pbr_decoder-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbr_decoder-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` again, and the file is byte for byte
the one committed (r09's base figures and r14's final figures). The items
that the README's tables quote, from ``report.json`` of each run:

.. list-table::
   :header-rows: 1

   * - item
     - base
     - final
   * - setup, SS, func
     - +3.1 ps
     - +8.1 ps
   * - hold, worst of every corner and mode
     - +2.3 ps
     - +5.0 ps
   * - port-register skew, clk, SS
     - 15.6 ps
     - 22.2 ps
   * - clock-pin slew, TT
     - 43.6 ps
     - 46.4 ps
   * - static IR drop, VDD
     - 1.24% (8.67 mV)
     - 1.24% (8.68 mV)
   * - power
     - 104.05 mW
     - 103.97 mW
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - coverage, lines and branches
     - 99.5%, 99.8%
     - 99.5%, 99.8%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - synthesized cells
     - 62,467
     - 63,669

Own scripts
-----------

All passed on both revisions: scan shift (base 16 chains, 4,100 bits; final
16 chains, 4,096 bits), the four-state reset simulation of the RTL and of the
routed netlist (on the routed netlist the first simulation reports ``RESET X
FAIL``, with 2,402 and 2,401 flops unknown at the first edge after release;
the base's four and the final's two age-counter flops are resolved by proof,
the second simulation, with them forced, reports ``RESET X PASS``, and the
script passes, as in r09 and r14), reset paths, the final floorplan check (utilization 53.8% and
54.3%, SLVT 0.9%), coordinates, the clk and aclk insertion match (base -14.6
ps SS, -5.8 ps FF; final -22.9 ps SS, -9.4 ps FF) and the gate-level figures
(2.00 headers a cycle, 12 cycles of latency; the final's 2,674 of 17,632
descriptors through 3, 6 and 12 ways). ``scripts/compare_coordinates.sh``:
die, 951 pin shapes and 14 macros identical.

Release runs
============

``make release`` (03:14:31 to 04:03, 2,922 s, exit 0) ran ``signoff run
--release`` on each revision's build, one after the other, each into a
folder of its own (``build/signoff/REV-release``):

- base, 03:14 to 03:42 (1,655 s)::

      SIGNOFF PASS pbr_decoder-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- final, 03:42 to 04:03 (1,245 s)::

      SIGNOFF PASS pbr_decoder-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 17 of 17 items in each: every figure that
``runs/signoff.csv`` holds (r09's base and r14's final figures) was met
again. ``report.json`` of each run says ``release: true`` with no check left
unrun.

Pictures
========

``r15_base_route.png`` and ``r15_final_route.png`` are the two revisions'
final databases of r15, drawn by ``scripts/layout_png.tcl`` with
``WIDTH=1200`` (cells and macros, layers hidden) and reduced to 128 colours
with ImageMagick's ``convert``.
