======================================================================
r14: make signoff of e6b0ca6 on r13's build, both revisions signed off
======================================================================

Run r14 is one ``make signoff SIGNOFF_ARGS=--record`` of both revisions at
commit e6b0ca6, started at 11:34 UTC in the clone and build folder of r13
(a clean clone of 0d7f93b with an empty build folder), after the clone was
brought forward to e6b0ca6. Every stage keys its outputs on the content of
its inputs. From 0d7f93b to e6b0ca6 only the ECO script, the Makefile's
sign-off recipes and documents changed, so ``make`` kept r13's databases
where their keys still matched, and reran:

- final revision: from the ECO (r13 had routed it and stopped in the ECO);
- base revision: from global routing (r13 had stopped it 29 minutes into
  its global route).

r14 is therefore not a build from an empty folder and is not the release
run of 1.0. Its sign-off of the final revision is a sign-off of commit
e6b0ca6: every input of every stage is that commit's.

Final revision
==============

ECO (one round, 11:34 to 13:36, 7,299 s)
----------------------------------------

The same figures as the probe of a1c2def on r13's routed database
(``runs/r13-final-eco-rounds.rst``, last section):

- before: SS setup +7.8 ps, hold +11.1 ps, 3 slew misses (worst
  ``g_lane[0].u_lane.hop_cand_port[3]_reg/SI``, 372.5 ps against 320 ps);
  FF setup +83.3 ps, hold +2.7 ps, extracted;
- repair: 6 buffers in 4 nets for slew, the 10 nets that this changed
  estimated again, 32 endpoints with hold misses, 21 hold buffers; 35 cells
  added, 1 resized or moved; 73 nets routed;
- detailed route, attempt 1: stopped with DRT-1231 on
  ``u_queue_manager.row_entry[1][484]_reg/SI`` after 44 minutes; attempt 2,
  with that pin's net ``_002057_`` unrouted as well: 0 violations in 58
  minutes, peak 27.6 GB at 12 threads;
- after, extracted: SS setup +8.1 ps, hold +11.3 ps; FF setup +82.8 ps,
  hold +5.0 ps; no slew or capacitance miss; ``scripts/eco_clean.sh`` clean
  after the first round, so no second round ran.

Final stage 82 s, views 850 s.

Sign-off (13:51 to 15:15, 4,995 s with the project's scripts)
-------------------------------------------------------------

``signoff run`` with ``revision = final`` and ``--record`` ended::

    SIGNOFF PASS pbr_decoder-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

after 3,324 s. Figures from its report (also in ``runs/signoff.csv``):

- setup +8.11 ps at SS (``u_hop_select.pair_eq_l[13]_reg`` to
  ``u_hop_select.head_row_oth[1][3]_reg/D``), hold +5.01 ps at FF
  (``g_lane[0].u_lane.u_target_lookup.s6_position[0]_reg`` to
  ``s6_position[1]_reg/SI``), both modes;
- clock-pin slew 46.4 ps at TT (at most 60), 0 of 10,536 pins over; the miss
  of f09 (112.2 ps on 60 pins) is gone;
- port-register skew in mode func: clk 22.2 ps at SS, 17.4 ps at TT, 16.8 ps
  at FF (at most 50); aclk 12.8 ps at SS;
- 71,809 placed cells, cell area 9,871.5 um2, 63,669 synthesized cells;
  wire 516,371 um, 740,381 vias, 0 router violations;
- power 104.0 mW on the workload at TT; static IR drop 1.24% (8.68 mV) on
  VDD and 0.63% on VSS;
- DRC: 0 judged markers on the deck's windows; LVS: 0 opens, 0 shorts;
- gate simulation 24 of 24 (12 entries on the synthesized and on the routed
  netlist); coverage 99.5% lines, 99.8% branches; mutants 30 of 30, 20 of
  20 in control logic.

The project's scripts after it, all passed:

- scan shift: 16 chains, 4,096 bits;
- reset simulation: RTL pass; routed netlist pass after two age-counter
  flops (``u_hop_select.age_c[0][32]_reg``, ``age_c[0][52]_reg``) were
  proven to load 0 (the same two as f09);
- reset paths of the routed netlist: pass;
- final check: utilization 54.3%, SLVT 0.9% (659 of 71,401 cells), pins on
  their edges and layers, M7 reservation, 16 chains of 658 flops;
- clock insertion match ``clk - aclk``: -22.9 ps at SS, -9.4 ps at FF
  (within 30);
- routed-netlist figures (``scripts/netlist_figures.sh``): 2.00 headers a
  cycle with 2,674 of 17,632 descriptors through 3, 6 and 12 ways, and
  latency 12, from each of the four seeds.

Coordinates against the base
----------------------------

``make signoff`` compares both revisions' final databases at its end (below).
Ahead of that, ``scripts/compare_coordinates.sh`` compared the coordinates of the
base's global-route database of this run (pins and macros are fixed from the
floorplan on) with the final's final database: die, 951 pin shapes and 14
macros identical.

Base revision and a memory fault of the recipe
==============================================

The base's global route ran from 11:34 to 12:43 (4,144 s). Its detailed route
waited for the routing lock until the final's ECO ended at 13:36, and ran
beside the final's sign-off. At 14:30 the kernel killed it for want of
memory: the router held 24.5 GB, the sign-off's processes about 22 GB
(OpenROAD 11 GB, Python 8.8 GB, KLayout 2 GB, from the kernel's list at the
kill). The Makefile had let the sign-off stage run beside the other
revision's routing on a figure of about 10 GB for it, which was wrong. The
base's route stage therefore failed in this run, so r14's ``make signoff``
cannot end with status 0, and its ECO stage started the detailed route
again at 14:30.

The second detailed route took 80 minutes (0 violations, peak 27.1 GB). The
ECO on the current script (a1c2def) then gave r09's figures: extracted before
it SS setup -4.7 ps, hold +21.2 ps, FF hold +0.5 ps; 3 slew buffers (the 5
nets that they changed estimated again), one Vt swap for the setup miss, 36
hold endpoints and 30 hold buffers, 33 cells added, 69 nets routed (136
violations after the first pass, 0 at the end, 50 minutes); after it, SS
setup +3.1 ps, hold +21.2 ps, FF setup +89.9 ps, hold +2.3 ps, no slew or
capacitance miss, clean after one round. Final stage 52 s, views 525 s.

``signoff run`` with ``revision = base`` and ``--record`` (17:30 to 18:17,
2,775 s with the project's scripts, on an otherwise idle machine) ended::

    SIGNOFF PASS pbr_decoder-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the base's 15 figures to ``runs/signoff.csv`` unchanged: every one
equals r09's (setup +3.07 ps at SS, hold +2.29 ps at FF, 62,467 synthesized
cells, 104.0 mW). From its report: clock-pin slew 43.6 ps at TT, port
registers within 15.6 ps at SS, IR drop 1.24% (8.67 mV), coverage 99.5% and
99.8%, mutants 30 of 30 and 20 of 20. The project's scripts all passed: scan
shift (16 chains, 4,100 bits), reset simulation of the RTL and of the routed
netlist (four age-counter flops resolved by proof), reset paths, final check
(53.8% routed, SLVT 0.9%, 16 chains of 655 or 656 flops), insertion match
-14.6 ps at SS and -5.8 ps at FF, and the routed netlist's workload figures
(2.00 headers a cycle, latency 12).

End of the run
==============

``make compare-coordinates`` on both revisions' final databases: die, 951 pin
shapes and 14 macros identical. ``make signoff`` ended after 24,161 s with
exit 1: the only failed step is the base's route stage killed at 14:30
(above); every later step of both revisions passed.

Change after it: the sign-off stage takes the routing lock as well, and
``make release`` runs the revisions one after the other. Checked with
stand-in commands for ``make`` and ``signoff``: with the new recipe no two
routing, ECO or sign-off stages overlapped; with the lock taken off the ECO
and sign-off stages, the same probe reported both overlaps.

A second change saves the ECO's first detailed-route attempt of the final
revision: the pin of DRT-1231 met in r13 and r14 is listed in
``flow/eco_access_final.txt``, and its net is unrouted before the first
attempt, as the second attempt did in both runs (the probe of a1c2def in r13,
which had the pin from the start, gave the same figures as r14's second
attempt). Checked with a stand-in for OpenROAD: the first attempt of the
final's first round sees the pin, the base's sees none. No routing run has
used it yet.

What r14 does not give
======================

- Release 1.0: r14 reused r13's databases, so it is not the run from an
  empty build folder that the release needs.

After the run, ``signoff run --release`` on the final revision's r14 build,
as a run of its own (18:23 to 18:59), ended ``SIGNOFF PASS
pbr_decoder-final: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with all 17 items of the record check passed.

Picture
=======

``final_route.png`` is the final revision's final database, drawn by
``scripts/layout_png.tcl`` with ``WIDTH=1200`` (cells and macros, layers
hidden) and reduced to 128 colours with ImageMagick's ``convert``.
