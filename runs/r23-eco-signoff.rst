==================================================
r23: sign-off of the CREDIT_INIT 20 ECO, by revision
==================================================

``signoff run signoff/pbr_decoder_eco.toml`` with ``--record`` (``make
eco-signoff-run REV=... SIGNOFF_ARGS=--record``) in the working checkout, on
the ECO databases of r20 and r22, under the routing lock, and the project's
own scripts after it (``make eco-own-checks``). The configuration includes
the locked limits, takes the patched copy as its design
(``design.eco.json``, ``design.eco.final.json``) and the synthesis of the
patched RTL (``make synth-eco``) as the netlist for equivalence, and holds a
frozen table against the release 1.0 database of its revision with the gates
that the ECO replaced under ``except`` (``signoff/pbr_decoder_eco_REV.toml``,
written by ``scripts/eco_frozen.py`` from the edit table).

Final revision (fffe8ca, database of r22)
=========================================

``SIGNOFF PASS pbr_decoder-eco-final: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`` (08:46 to 09:15 UTC, 1,687 s of checks).
``--record`` wrote its 27 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - frozen
     - 9 of 9: pins, pin order, outline, clock tree, placement (39 changes,
       the replaced gates, allowed by except), M8, V8, M9 unchanged; 57 cells
       added, 39 removed, 36 resized, 0 moved, 334 nets rerouted
   * - goals
     - 17 of 17: the frozen bounds (0, 80, 66, 80, 400) and the bench at
       d = 0 to 4 and unpinned at d = 4, 2.00 headers a cycle and 12 cycles
   * - equiv, rtl
     - pass against the patched RTL (functional mode)
   * - slack
     - setup +6.57 ps (func, SS), hold +4.99 ps (func, FF); shift mode setup
       +4,659 ps at SS
   * - gatesim
     - 24 of 24 on the synthesized and routed netlists; the routed netlist's
       workload reads 2.00 headers a cycle at d = 0 to 4 and unpinned at
       d = 4, latency 12
   * - size
     - 63,726 synthesized cells, 71,827 placed
   * - coverage, mutants
     - 99.51% of lines, 99.77% of branches; 100% of mutants and of control
       mutants
   * - drc, lvs
     - 0 markers judged (the deck on 59 of 294 windows), LVS pass
   * - ir, power
     - 1.24% (8.68 mV), 104.2 mW
   * - clocks
     - port skew 22.9 ps, clock-pin slew 46.4 ps

The project's own scripts (``make eco-own-checks REV=final``, 09:15 to
09:27 UTC) all pass: scan shift of 16 chains, 4,096 bits; the four-state
reset simulation of the patched RTL, and of the routed netlist with two
age-counter flops resolved by proof (``age_c[0][32]``, ``age_c[0][52]``);
reset paths; the floorplan and scan check on the final database (utilization
54.3%, SLVT 0.9%, 16 chains of 658 flops); clock insertion match -22.5 ps at
SS and -9.1 ps at FF; the workload figures of sign-off's gate simulation
(2.00 headers a cycle, latency 12, and at d = 4 on one flow and unpinned 2.00
and 12, four seeds each); and die, 951 pin shapes and 14 macros identical to
the release 1.0 final database (``scripts/compare_coordinates.sh``). The
ECO's fault cases fail as they must: ``make eco-netlist-figures-fault`` on a
workload log at 1.90 headers a cycle at d = 4, ``make eco-unrouted-fault`` on
a copy of the ECO database with one net's wires taken off, and ``make
eco-credit-edit-fault`` (r20) on an edit with the wrong reset polarity.

Base revision
=============

The first run, on the database of r20 (at 73aad0d, stopped after 16 checks):
``parasitics`` failed at every corner, ``11 of 71880 loaded nets have no or
partial parasitics``, the nets of the four cells whose threshold flavour the
repair had swapped (r22 gives the cause and the fix). Every other check that
had ended passed: lock, size, structure, bench, design, coverage, placement,
equiv, grid, electrical, slack, corners, frozen (with the 44 replaced gates
excepted: 64 cells added, 44 removed, 34 resized, 0 moved, 332 nets
rerouted) and crossings. The run was stopped there, since its database was
to be made again.

The second run, on the database of r22 (base ECO with the reroute fix), at
260e189, 11:42 to 12:14 UTC: ``SIGNOFF PASS pbr_decoder-eco-base: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record``. Parasitics pass
at every corner; frozen 9 of 9 (44 replaced gates excepted) with 64 cells
added, 44 removed, 34 resized, 0 moved, 332 nets rerouted; goals 17 of 17;
equivalence and rtl against the patched RTL pass; setup +2.01 ps (SS), hold
+1.53 ps (FF); 62,077 synthesized and 70,922 placed cells; coverage 99.5% of
lines and 99.77% of branches, mutants 100%; 0 DRC markers judged, LVS pass;
IR drop 1.24% (8.67 mV) at 104.3 mW; port skew 15.4 ps, clock-pin slew
43.6 ps. ``--record`` wrote its 27 figures to ``runs/signoff.csv``.

Its own scripts (``make eco-own-checks REV=base``, to 12:33 UTC) all pass:
scan shift 16 chains, 4,100 bits; reset simulation of the patched RTL and of
the routed netlist (four age-counter flops resolved by proof); reset paths;
floorplan and scan check (utilization 53.8%, SLVT 0.9%); insertion match
-14.9 ps at SS and -6.0 ps at FF; the workload figures of the gate simulation
with those at d = 4 (24 of 24); die, pins and macros identical to release
1.0's base. ``scripts/compare_coordinates.sh`` of the two ECOs: die, 951 pin
shapes and 14 macros identical.
