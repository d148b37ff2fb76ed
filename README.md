# Guthrie-PBR decoder

`pbr_decoder` is the port-based-routing edge decoder of a CXL 3 fabric switch
with sixteen x16 ports, one instance per port. It takes host-based request
headers on two lanes, matches each address against programmable windows,
looks up segment, target and routing tables to find the destination port ID,
picks an egress link that holds credit while keeping each routing entry's
traffic on one link, rewrites the header to port-based form and presents it to
the switch core. It is built as one flat ASAP7 block at 1.0 GHz with 14 SRAM
macros, in a base revision and a final revision that share one outline.

![routed base revision, run r15](runs/r15_base_route.png)

## Status

The RTL was frozen a second time at commit 8d18253, after the queue change
that review finding R14 called for, and the outline was derived again from
the base netlist with scan: die 208.98 x 139.32 um (29,115.1 um2), core
206.82 x 137.16 um (`doc/plan.rst`, "Outline at RTL freeze"). The pass rule of
review finding R33 (b08bf8e) came after the freeze and keeps the outline.

**Base revision: signed off.** Run r09 built the RTL of b08bf8e from an empty
build folder through every stage, the post-route ECO and the hand-off views,
and `signoff run` ended `SIGNOFF PASS pbr_decoder-base: 28 passed`
(`runs/r09-base-closure.rst`; figures in `runs/signoff.csv`). Its stages ran
one after another under `make`, taking the flow changes of the closure work
before the stage that reads them. Then one `make signoff REVS=base` from a
clean clone and an empty build folder (r10) ended with `SIGNOFF PASS` and every
own script passing in 2 h 18 min, with routed and ECO databases byte for byte
those of r09 (`runs/r10-clean-make-signoff.rst`, stage times there). In r11
(d3b0b67, a clean clone again), `signoff run --release` on the base, as a run
of its own, ended `SIGNOFF PASS pbr_decoder-base: 29 passed` with all 17
recorded figures equal to r09's (`runs/r11-release-attempt.rst`). In r14
(e6b0ca6, with the current ECO script) the base was signed off again:
`SIGNOFF PASS pbr_decoder-base: 28 passed`, with every figure that it
records equal to r09's (`runs/r14-signoff.rst`), and in r15, the release run
of 1.0 (fa75612, from a clean clone and an empty build folder), once more:
`SIGNOFF PASS pbr_decoder-base: 28 passed`, then 29 passed with `--release`,
every figure equal to r09's (`runs/r15-release-run.rst`).

The project's own scripts on r09 pass: scan shift, the four-state reset
simulation of the RTL and of both netlists, reset paths, the floorplan and scan
check (utilization, SLVT share, pins, chains), coordinates and the clock
insertion match. In the netlists, four bits of the hop-selection age counters
stay unknown through reset in a four-state simulation, because synthesis
folded their synchronous reset into the decrement so that D = QN & ~QN while
reset is asserted. The reset simulation therefore proves, with Yosys `sat` on
each flop's own D cone, that every flop still unknown at release and reached
by a reset net loads one constant whatever its inputs, and runs again with
those flops forced through the first reset cycle. On r09 it resolves exactly
those four, and it fails on a netlist in which one of them holds instead
(`make reset-sim-netlist-fault`).

**Final revision: signed off.** Run r14 ran `make signoff
SIGNOFF_ARGS=--record` at commit e6b0ca6 and `signoff run` with
`revision = final` ended `SIGNOFF PASS pbr_decoder-final: 28 passed`, with
every own script passing (`runs/r14-signoff.rst`; figures in
`runs/signoff.csv`). It is built in the base outline with the same scripts
and limits: die, 951 pin shapes and 14 macros identical to the base's
(`scripts/compare_coordinates.sh`). Its post-route ECO needed one round (32
hold endpoints and 4 slew nets repaired, 0 router violations after it), and
left setup +8.1 ps at SS and hold +5.0 ps at FF. The clock-pin slew miss of
the earlier sign-off f09 (112.2 ps on 60 pins) is gone: 46.4 ps at TT, after
the clock-tree changes 9437c2e and d3b0b67. r14 did not start from an empty
build folder: it ran in the clone and build folder of r13 (a clean clone of
0d7f93b), brought forward to e6b0ca6, and `make`, which keys every stage on
the content of its inputs, reran the final revision from its ECO and the base
from its global route. Every input of every stage is that of e6b0ca6. Run
r15 (fa75612, the release run, from a clean clone and an empty build folder)
signed it off again with every figure equal to r14's: `SIGNOFF PASS
pbr_decoder-final: 28 passed`, then 29 passed with `--release`
(`runs/r15-release-run.rst`).

**Release 1.0: commit 571c2f0.** The release is one `make signoff
SIGNOFF_ARGS=--record` of both revisions from a clean clone with an empty
build folder, then `make release`. Run r15 is that run, at fa75612: the locked
limits' rsync dry run listed no file, `make signoff` exited 0 with `SIGNOFF
PASS` on both revisions (28 passed each), every own script passing and both
revisions' die, 951 pin shapes and 14 macros identical, and `--record`
rewrote `runs/signoff.csv` byte for byte as committed. `make release` then
ended `SIGNOFF PASS pbr_decoder-base: 29 passed` and `SIGNOFF PASS
pbr_decoder-final: 29 passed`, with all 17 recorded figures of each equal.
Release 1.0 is commit 571c2f0, which lands the record of r15; between fa75612
and it only the README, the integration notes and the files under `runs/`
change. A tag `v1.0` was made on that commit in the working clone, but tags
are not part of what lands, so the table below, not a tag, names each release.
Since release 1.0 only a check's fault case, its run record (r16) and documents
have changed; no stage's input has.
On the machine of r13 to r15 every stage runs 1.7 to 2.3 times slower than on
r11's, and `make signoff` took 7 h 13 min of machine time, more than one
working period: it was stopped by hand 5 h 18 min in, at
the start of the final's ECO, and continued by the same command in the same
clone and build folder, where `make`, keyed on the content of each stage's
inputs, reran no stage that had ended (`runs/r15-release-run.rst`). The
routing, ECO and sign-off stages take one lock (the base's detailed route of
r14 was killed for want of memory beside the final's sign-off), the project's
own scripts run after `signoff run` outside the lock, and `make release` runs
the revisions one after the other.

**Release 1.1: ECO signed off on both revisions; not released.** Release 1.1 raises `CREDIT_INIT` from 16 to 20 in both
revisions, so that one port and class takes two descriptors a cycle at a
switch-core credit return delay of four cycles (`doc/plan.rst`, "Late change:
credit depth 20"). The released RTL, bench and scripts stay as they are, and
`make` still rebuilds the release 1.0 databases. The change is
`eco/credit20.patch`, which `make eco-src` applies to a copy in the build
folder, and an ECO script on each revision's signed-off database (`make
eco-credit REV=base|final`), with its own sign-off configuration
(`signoff/pbr_decoder_eco.toml`, with a frozen table against the release 1.0
database in `signoff/pbr_decoder_eco_REV.toml`). `make signoff` now builds the
release 1.0 databases, signs them off, makes both ECOs and signs them off.
What stands:

- The patched bench passes 12 of 12 in both revisions, and its workload
  measures 2.00 headers a cycle at latency 13 at delays 0 to 4 and in a phase
  at delay 4 in which no header finds its entry pinned. Built with 18 or 16
  the same bench fails, as review finding R35 asks (r18,
  `runs/r18-eco-bench.rst`).
- **Final revision's ECO: `SIGNOFF PASS pbr_decoder-eco-final: 29 passed`**
  (r23 at fffe8ca, on the database of r22; `runs/r23-eco-signoff.rst`).
  The edit changed 36 gates in place, replaced 39 and put 18 gates in front
  of D for the 66 registers; its detailed route of 297 nets ended in the
  first attempt with 0 violations, and no repair was needed (r22,
  `runs/r22-eco-credit-both.rst`). Frozen against release 1.0: pins, pin
  order, outline, clock tree, placement (39 replaced gates excepted) and M8,
  V8 and M9 unchanged, with 57 cells added, 39 removed, 36 resized, 0 moved
  and 334 nets rerouted. Equivalence with the patched RTL passes. Setup
  +6.6 ps at SS and hold +5.0 ps at FF (release 1.0: +8.1 and +5.0).
  Sign-off's gate simulation of the ECO'd final netlist measures 2.00
  headers a cycle and 13 cycles of latency at d = 4, on one flow and in the
  unpinned phase (`scripts/netlist_figures.sh ... eco`).
- **Base revision's ECO: `SIGNOFF PASS pbr_decoder-eco-base: 29 passed`**
  (r23 at 260e189, on the database of r22). Its first ECO (r20) had failed
  sign-off on parasitics: the repair's four threshold swaps, made inside
  incremental global routing, took the wires off 11 nets, and the reroute
  step copied the database without a route. The reroute step now counts the
  nets without wires and routes them, and fails on a final database that
  still has one (fffe8ca, `scripts/eco_unrouted.tcl`, `make
  eco-unrouted-fault`). Made again with it (r22), the 11 nets routed with 0
  violations; frozen: 64 cells added, 44 removed, 34 resized, 0 moved, 332
  nets rerouted; setup +2.0 ps at SS and hold +1.5 ps at FF (release 1.0:
  +3.1 and +2.3). Every own script passes on both ECOs, and die, 951 pin
  shapes and 14 macros are identical to release 1.0 of each revision and
  between the two ECOs (`scripts/compare_coordinates.sh`).

Open for release 1.1:

- The release run: `make signoff SIGNOFF_ARGS=--record` of the four
  configurations started in a clean clone of 73aad0d with an empty build
  folder at 06:35 UTC on 2026-12-23, and was brought to fffe8ca at 07:53,
  before any ECO stage ran (no input of a release 1.0 stage differs between
  the two). It needs more than one working period and is to be continued in
  its build folder, then `make release`. At the end of its first working
  period it had run synthesis to global routing of both revisions; its
  detailed routes waited for the routing lock while r23's sign-offs ran
  (08:47 to 12:25 UTC), and the base's began at 12:25. Its sign-off of the rebuilt release
  1.0 databases is what review finding R36 waits for.
- The cause of the ECO's DRT-1231 stop on the final revision is not named.
  The geometry read in r19 (a pin shape across a global-routing cell line
  with its access points on one side) is shared by 23,492 pins met by their
  wire beyond the line only, and by 89 met on both sides, the failing pin
  among them, and 88 of those routed; so it is no pre-check (r21,
  `runs/r21-pin-access-census.rst`). Naming the cause needs the router's own
  account of the worker (a debug route of the released ECO, not run). The
  ECO of release 1.1 keeps its retry on DRT-1231; neither revision's ECO met
  it. The released post-route ECO and `flow/eco_access_final.txt` stay as
  they are (review finding R36).
- The hand-off SDCs give the clock arrivals as numbers, one file a mode and
  corner, and read in a plain `sta` session (`make views`, fault case `make
  views-sdc-fault`). On the base of r17 every port group's slack equals the
  sign-off form within 0.001 ps at SS and FF, and on the final ECO of r22
  each is within 1 ps of the project's SDC read on the database at SS, TT
  and FF in both modes; the release 1.0 final revision's views are rebuilt with
  these scripts in the release run.
- `.ci/run` passed on the landing of 9aac14f (2,631 s), with the ECO steps.

Open items and known weaknesses:

- The ECO's detailed route stopped with DRT-1231 on
  `u_queue_manager.row_entry[1][484]_reg/SI` in the final revision's first
  round in r13 and r14 (and on an unnamed pin in r11), and then routed again
  with that pin's net unrouted too (44 minutes lost in r14). The pin is now
  listed in `flow/eco_access_final.txt`, and its net is unrouted before the
  first attempt: in r15, the first run to use the list, the first attempt
  routed with 0 violations in 34 minutes. Why that pin loses its access point
  was read in r19 (above), and another pin may do the same after a different
  repair.
- From global routing on, the databases of two builds of the same inputs
  differ in their bytes while every logged figure is equal (r11 against r09);
  in r15 against r14 they differ from placement on (detailed placement
  mirrored one instance more or less, DPL-0020), with every figure of both
  revisions equal through sign-off.
- On this machine a release run from an empty build folder (`make signoff`,
  7 h 13 min in r15, then `make release`, 49 min) does not fit one working
  period; r15 ran in two parts, continued in the same build folder. The
  routing, ECO and sign-off stages of the two revisions run one at a time
  under one lock, for memory (peak 28.1 GB in a detailed route).
- The final revision's drop is smaller than the plan's 8%: 1.9% more cells
  after synthesis and 50.9% placement utilization, not about 54%
  (`doc/plan.rst`, "Final revision").
- 58 of the 96 `cpl0_hdr` and `cpl1_hdr` output registers lie more than 150 um
  from their pins in r09 (`doc/plan.rst`, "Floorplan", "Regions").
- The LEF abstract blocks every layer that the block uses except the M7
  tracks kept for the flit buses; the SRAM macros have typical Liberty only,
  so every timing model times them at the typical corner; the handed-over
  SDC files give the routed block's clock arrivals as numbers, one file for
  each mode and corner (`doc/integration.rst`, "Views").

The block is one flat level with no hardened partition, so flat timing across
a hierarchy does not apply to it.

| target | specification | base revision (r09, RTL b08bf8e) | final revision | release 1.1 ECO, base; final (r22 database, r23 sign-off) |
|---|---|---|---|---|
| core clock | 1.0 GHz | setup +3.1 ps at SS, hold +2.3 ps at FF, both modes, extracted (sign-off), estimates (SRAM macros typical only) | setup +8.1 ps at SS, hold +5.0 ps at FF, both modes, extracted (r15 sign-off), estimates (SRAM macros typical only) | estimates (SRAM macros typical only), setup +2.0 ps at SS, hold +1.5 ps at FF (r23, 260e189); +6.6 and +5.0 (r23, fffe8ca) |
| throughput | 2 headers a cycle | 2.00 (sign-off bench; uniform traffic and single flow, credit return delay 0 to 3) | 2.00 on the RTL and on the routed netlist, 2,674 of 17,632 descriptors through 3, 6 and 12 ways (r15 sign-off gate simulation, `scripts/netlist_figures.sh`) | 2.00 on the RTL at d = 0 to 4 and unpinned at d = 4, and on the routed netlist at d = 4 (r23 gate simulation, 260e189); 2.00 on the RTL at d = 0 to 4 and unpinned at d = 4, and 2.00 on the routed netlist at d = 4, one flow and unpinned (r23 gate simulation) |
| latency | at most 13 cycles | 13, counted from the cycle of acceptance (the bench prints 12, counted from the edge that takes the header) | 13 on the RTL and on the routed netlist (r15) | 13 on the RTL at d = 0 to 4 (r23); 13 on the RTL and the routed netlist (r23) |
| cells | about 50,000 | 62,467 synthesized, 70,902 placed with tree and repair buffers (sign-off); the planned size is corrected to this count (`doc/plan.rst`, "Size") | 63,669 synthesized, 71,809 placed with tree and repair buffers (r15 sign-off) | 62,077 synthesized, 70,922 placed (r23); 63,726 synthesized, 71,827 placed (r23) |
| starting utilization | 50% | 50.2% after placement (floorplan check); 53.8% routed | 50.9% after placement (f09 floorplan check; synthesis and placement scripts unchanged since); 54.3% routed (r15) | 53.8% routed (r23 own check); 54.3% routed (r23 own check) |
| SLVT share | at most 35% of cells | 0.9% (647 of 70,494), routed | 0.9% (659 of 71,401), routed (r15) | 0.9% (651 of 70,514), routed (r23); 0.9% (659 of 71,419), routed (r23) |
| outline | 3:2, shared | 208.98 x 139.32 um die | same outline; die, pins and macros identical to the base's by `scripts/compare_coordinates.sh` (r15) | die, pins and macros identical to release 1.0 of the same revision and to the final ECO's (r23); same for the final (r23) |
| static IR drop | 2% per rail | 1.24% (8.67 mV) at 104.0 mW (sign-off) | 1.24% (8.68 mV) at 104.0 mW (r15 sign-off) | 1.24% (8.67 mV) at 104.3 mW (r23); 1.24% (8.68 mV) at 104.2 mW (r23) |
| DRC, LVS | clean | 0 markers, LVS pass (sign-off) | 0 markers, LVS pass (r15 sign-off) | 0 markers, LVS pass (r23); 0 markers, LVS pass (r23) |
| port-register skew | 30 ps in the plan, 5% of the period at sign-off | 15.6 ps (sign-off) | 22.2 ps at SS, 17.4 ps at TT, 16.8 ps at FF (r15 sign-off) | 15.4 ps (r23); 22.9 ps (r23) |
| clock-pin slew | 60 ps at TT | 43.6 ps (sign-off) | 46.4 ps (r15 sign-off); f09's miss of 112.2 ps is gone | 43.6 ps (r23); 46.4 ps (r23) |
| testbench | passes on RTL and netlists | 12 of 12 on the RTL, synthesized and routed netlists (sign-off gate simulation) | 12 of 12 on the RTL, synthesized and routed netlists (r15 sign-off) | 16 of 16 bench items, gate simulation 24 of 24 (r23); 16 of 16 bench items, gate simulation 24 of 24 (r23) |
| coverage | 90% lines and branches | 99.5% and 99.8% (sign-off) | 99.5% and 99.8% (r15 sign-off) | 99.5% and 99.77% (r23); 99.51% and 99.77% (r23) |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (r15 sign-off) | 100% and 100% (r23); 100% and 100% (r23) |
| Murphi models | no error | 788,800 and 4,652,988 states, no error, each under 4 minutes (`make model`, b08bf8e) | same models | same models, unchanged by the patch (their credit depth is 2 in either release) |
| no control output unknown after reset | four-state simulation | pass on the RTL and on the synthesized and routed netlists, four age-counter flops resolved by proof (r09) | pass on the RTL and the routed netlist, two age-counter flops resolved by proof (r15) | pass on the patched RTL and the routed netlist, four age-counter flops resolved by proof (r23); pass on the patched RTL and the routed netlist, two age-counter flops resolved by proof (r23) |
| scan shift | every chain | 16 chains of 655 or 656 flops, 4,100 bits (r09) | 16 chains of 658 flops, 4,096 bits (r15) | 16 chains, 4,100 bits (r23); 16 chains, 4,096 bits (r23) |
| clk and aclk insertion match | within 30 ps | -14.6 ps at SS and -5.8 ps at FF, extracted (r09) | -22.9 ps at SS, -9.4 ps at FF, extracted (r15) | -14.9 ps at SS, -6.0 ps at FF (r23); -22.5 ps at SS, -9.1 ps at FF (r23) |

The figures of the base column come from run r09 and its sign-off at commit
320adef; r11 (d3b0b67) passed them again with the release bars, r14 (e6b0ca6)
signed off the same figures on the current scripts, and r15 (fa75612, the
release run of 1.0) signed them off and passed them with the release bars once
more. The final column comes from run r15 and its sign-off at fa75612, whose
figures are all equal to r14's (e6b0ca6), except the placement utilization,
which comes from f09.
`.ci/run` passed all 11 steps on a clean clone of release 1.0 (571c2f0) with an
empty home in 29 min 17 s, on a machine shared with the synthesis runs of r16
(both revisions' bench, mutants and coverage, the flow to placement, reset
paths, the reset simulation of the synthesized netlist and its fault case,
early sign-off and the floorplan check).

The base revision's netlist is not changed by the final drop: with the drop's
code removed from the RTL of release 1.0, `make synth REV=base` writes the same
netlist byte for byte (62,481 cells by Yosys `stat`), and
`scripts/base_unchanged.sh` proves the two equivalent; the same holds for the
commits before and after the drop as it landed (r16,
`runs/r16-base-unchanged.rst`). The check fails on a netlist with two gates
exchanged and on one with an inverter upsized (`make base-unchanged-fault`).

`signoff/pending` is empty: neither revision has an open sign-off item.

## Releases

| version | commit | signed off by | date of that run |
|---|---|---|---|---|
| 1.0 | 571c2f0 | r15: `make signoff SIGNOFF_ARGS=--record` at fa75612 from an empty build folder, then `make release`; `SIGNOFF PASS` on both revisions (`runs/r15-release-run.rst`) | 2026-12-21 to 2026-12-22 |
| 1.1 | not yet released | | |

## Using it

    make eco-src       # the patched copy of the sources (build/eco/src): eco/credit20.patch, then eco/axi_reset.patch
    make eco-src-fault # a patch that does not apply exactly leaves no copy
    make test-eco      # the testbench of the patched copy with Verilator, every bench entry
    make test-eco REV=final
    make test-eco-fault            # copies that must fail: 18 and 16 credits, faults, the reset before its mend
    make test-eco-depth ECO_DEPTH=18 ECO_DEPTH_TEST=+test=workload
    make test          # the bench of the released RTL (release 1.0)
    make place         # synthesis of the patched copy, floorplan, scan swap, placement (build/base)
    make route         # scan stitching, clock trees, global and detailed routing
    make eco           # post-route repair on extracted parasitics (5_eco.odb)
    make final         # database, DEF, netlist, GDS and picture (6_final.*)
    make views         # GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC by mode
    make release-floorplan   # the floorplan of release 1.0 from the released RTL (build/release-1.0/REV)
    make signoff       # both revisions side by side to GDS and views, signoff run and the
                       # project's own checks; routing, ECO and sign-off take one lock (memory)
    make signoff SIGNOFF_ARGS=--record   # and write the sign-off figures to runs/signoff.csv
    make release       # signoff run --release on each revision's build (after the above)
    make check-floorplan check-floorplan-fault
    make reset-sim reset-sim-fault reset-paths reset-paths-fault
    make scan_shift port-clocks port-clocks-fault coordinates release-coordinates
    make netlist-figures-fault netlist-figures-d4-fault
    make model         # the Murphi models (outside CI)
    signoff run signoff/pbr_decoder_1_1.toml --only lock,design,bench --out build/fn
    signoff run signoff/pbr_decoder_1_1.toml -D revision=final -D design_file=design.eco.final.json \
        --only lock,design,bench --out build/fn_final
    scripts/base_unchanged.sh BEFORE.v AFTER.v   # two base netlists: same cells, proven equal
    make base-unchanged-fault                   # that check on two bad copies of build/base/1_synth.v

`REV=final` selects the final revision (3-, 6- and 12-way interleave) for every
target; both revisions read one outline. `make views` writes the hand-off
views into `build/REV/views/` (`doc/integration.rst`, "Views"); they are
never committed.

`build/` may be a link to a cache folder. Every stage reruns when the content of
its inputs changes. `.ci/run` is what CI runs on every landing.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
its `sta`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU
make, Python 3, and `rumur` from Debian's packages for `make model`. The ASAP7
platform is read where it lies, under `$FLOW_HOME/platforms/asap7`.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking and the
  derivation of the main sizes and margins
- `doc/interface.rst`: ports, formats and registers
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs and the record of each
