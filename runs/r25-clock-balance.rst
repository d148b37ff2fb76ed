==========================================================================
r25: release 1.1 with the clock-tree stage balanced for the extraction
==========================================================================

Run r25 is one ``make signoff SIGNOFF_ARGS=--record`` of both revisions in a
fresh clone at 6728080, with the build folder linked to an empty folder and an
empty home, started at 05:20 UTC on 2026-12-24 and ended at 08:52 UTC (12,719 s,
``build/signoff/times.txt``). Nothing was pulled while it ran. It exited 1: the
base signed off with every own script passing, and the final revision stopped
at the threshold-swap stage's hold check.

What it tested
==============

The insertion match of r24 (``clk - aclk`` at the port registers -30.4 and
-30.9 ps at SS against the ``port-clocks`` check's 30 ps) was read on r24's
databases stage by stage with ``scripts/port_clock_report.tcl``, one corner a
session:

.. list-table::
   :header-rows: 1

   * - r24, ``clk - aclk`` at SS (FF)
     - base
     - final
   * - placement estimate after the hold step (``4_cts.odb``)
     - -18.5 (-7.2)
     - -22.5 (-11.2)
   * - global route (``5_global.odb``)
     - -14.1 (-3.9)
     - -26.0 (-13.9)
   * - extraction (``6_final.odb``, ``5_eco.spef``)
     - -30.4 (-15.4)
     - -30.9 (-16.3)

In the base the ``clk`` mean fell from 307.8 to 295.0 ps at SS between the
estimate and the extraction, and the ``aclk`` mean from 326.3 to 325.3 ps: the
long wires of the ``clk`` tree come out faster on the extraction, the chain of
SLVT BUFx24 at the ``aclk`` pin and its short tree do not. The chain had been
sized on the estimate with an allowance of +10 ps at both corners, read at
global route in release 1.0, which has the wrong sign against the extraction
and left the chain one buffer (about 20 ps at SS, 13 ps at FF) too long. The
register on ``aclk`` that takes the core reset (``rst_entry_reg``) sits among
the other ``aclk`` registers, on the branch of the ungated ones, about 8 um
from the pin, and does not lengthen the tree (r24 base). The hold step also measured a smaller
set of port registers than the check (a search of at most six cells from each
port against the check's search through the timing graph), which read the gap
4 ps off.

Swapping the chain's ten SLVT buffers in the routed base showed what a
threshold step moves: each to LVT +3.3 ps of ``aclk`` at SS and +0.7 ps at FF,
each LVT to RVT +7.3 and +2.2 ps. These were not used.

The final revision of r24 also had ``ing0_ready_reg`` 34.4 ps before the
``clk`` mean at SS at sign-off (the plan's limit is 30): it hung 42 um from a
trunk buffer that had moved up a level as a late port leaf, with no other leaf
within the 25 um reach of the port-register moves. The west-edge completion
registers (``cpl0_hdr``) sat among leaves that were all 32 to 37 ps late.

Commit 6728080 changed the clock-tree stage (``flow/cts.tcl``; ``doc/plan.rst``,
"Skew"): the chain is balanced on the check's registers with an allowance of
-10 ps at SS and -7 ps at FF; port registers still outside the 15 ps band get
rounds within 50 um, and a move that leaves its register no closer to the mean
goes back; a port register still more than 18 ps early gets a BUFx4 of its own.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - chain after the hold step; ``clk - aclk`` on the estimate, SS / FF
     - 9 buffers (r24: 10); +3.6 / +7.2 ps
     - 9 buffers; -1.6 / +2.8 ps
   * - port registers from the mean after the tree step (estimate, SS)
     - within 14.5 ps (r24: 20.1)
     - within 13.8 ps (r24: 37.1)
   * - ``clk - aclk`` on the extraction of the routed block, SS / FF
     - -7.7 / -0.3 ps
     - -12.0 / -3.8 ps
   * - ``clk - aclk`` at the end (``make port-clocks``), SS / FF
     - -6.9 / +0.5 ps
     - not reached
   * - post-route ECO
     - one round: setup -3.9 to +6.7 ps at SS, hold +0.2 to +4.6 ps at FF
     - see below
   * - sign-off
     - ``SIGNOFF PASS pbr_decoder-1.1-base: 29 passed``: setup +6.7 ps at SS,
       hold +4.6 ps at FF, both modes; port skew 20.3 ps; clock-pin slew
       35.7 ps; IR 1.24% (8.68 mV) at 104.17 mW; 63,074 cells synthesized,
       70,959 placed; DRC 0, LVS pass; frozen table 0 changes
     - not run
   * - own scripts
     - all pass: scan shift (16 chains, 4,099 bits), reset paths, reset
       simulation (4 age-counter flops resolved by proof), floorplan and scan
       check (utilization 53.8%, SLVT 1.0%), coordinates, workload figures of
       the routed netlist at d = 4 (2.00 headers a cycle), pins and macros
       identical to release 1.0's floorplan, insertion match
     - not run

The figures on the extraction of the routed blocks (before the ECO) were read
by hand: the ECO stage's own extraction step run on a copy of each
``5_route.odb``, then ``scripts/port_clock_report.tcl`` at each corner.

The final revision's post-route ECO
===================================

The routed final read setup +12.7 ps at SS and hold +1.8 ps at FF, so the
repair passed it on unchanged. The detail step drew again the net of the pin
listed in ``flow/eco_access_final.txt``, and the one-corner report then read
hold -1.1 ps at FF, on ``scan_in[0]`` to ``g_lane[0].u_lane.s1_copies[59]_reg/SI``
(capture clock 222.6 ps against the mean of 175.9 ps). The repair's session,
with both corners loaded, read +1.5 ps and passed the block on unchanged in
rounds 2 and 3. ``make eco`` ended without error, as its rule leaves what the
last round leaves to sign-off, and the threshold-swap stage's hold check
stopped the revision (FLW-0080, hold -1.1 ps at FF). The later stages of the
final could not build their input, and ``make signoff`` exited 1.

Commit 1c601e5 gives the repair the verdict of the one-corner reports before
each round, so that it repairs to its 5 ps hold margin where its own view shows
no miss. The final revision's remaining stages were then run in the same clone
after ``git pull`` to 1c601e5 (``make eco eco_vt final views signoff-run
own-checks REV=final``); that continuation is not the clean run that the
release needs. Its first round repeated r25's figures exactly (hold -1.1 ps at
FF after the redrawn net). In round 2 the repair, told of the miss, ran to its
margins: the slew repair split 4 nets, the hold repair added 30 buffers (its
view's worst endpoint ended at +1.45 ps, on the same ``SI`` pin, short of its
5 ps margin, although that path has 46.6 ps of setup at SS), and the one-corner
reports after the round read hold -0.2 ps at FF and setup +10.7 ps at SS. Round
3 was still running when this record was written; its result and the stages
after it are not recorded.

Not run or not checked
======================

- Sign-off and the own scripts of the final revision at 6728080.
- A ``make signoff`` of both revisions from a clean checkout at 1c601e5.
- Why the repair's two-corner view reads the ``scan_in[0]`` hold 2.6 ps better
  than the one-corner report, and why its hold repair stops short of its margin
  there, was not read.
- ``signoff run --release`` on either revision.
- ``runs/signoff.csv`` holds r25's rows for the base; the final revision's rows
  there are still r24's.
