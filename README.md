# Guthrie-PBR decoder

`pbr_decoder` is the port-based-routing edge decoder of a CXL 3 fabric switch
with sixteen x16 ports, one instance per port. It takes host-based request
headers on two lanes, matches each address against programmable windows,
looks up segment, target and routing tables to find the destination port ID,
picks an egress link that holds credit while keeping each routing entry's
traffic on one link, rewrites the header to port-based form and presents it to
the switch core. It is built as one flat ASAP7 block at 1.0 GHz with 14 SRAM
macros, in a base revision and a final revision that share one outline.

![routed final revision of release 1.1, run r27](runs/r27_final_route.png)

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
Release 1.1 is commit b4144dd, which lands the record of its release run r27
(2fa3ef0); between 2fa3ef0 and it only the README, a note in `doc/plan.rst`
("Layout"), `signoff/pending` (its last row removed) and the files under
`runs/` change.
`make` at commit 571c2f0 rebuilds release 1.0 from the released RTL; from
release 1.1 on, `make` lays out the patched copy (below).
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

**Release 1.1: signed off on both revisions and released (r27).** Release 1.1 changes the released RTL by two
patches, which `make eco-src` applies in order to a copy in the build folder
(`doc/plan.rst`, "Release 1.1"). `eco/credit20.patch` raises `CREDIT_INIT`
from 16 to 20 in both revisions, so that one port and class takes two
descriptors a cycle at a switch-core credit return delay of four cycles.
`eco/axi_reset.patch` gives `rst_n` one synchronizer, on `clk`, whose output
a register on `aclk` takes again as the core reset for the core and the
AXI4-Lite slave alike; the slave's readies fall one `aclk` cycle ahead of
it, so no AXI4-Lite transfer is taken in an `aclk` cycle that ends in a
`clk` cycle of the core reset (`doc/interface.rst`, "Clocks and resets";
review finding R38). The released RTL in `rtl/` stays as it is. `make` lays
out both revisions anew from the patched copy with the flow, floorplan and
limits of release 1.0, and signs them off with `signoff/pbr_decoder_1_1.toml`:
the patched copy is the design, equivalence proves the layout against the
copy's synthesis, and the frozen table holds pins, pin order, outline and the
grid layers M8, V8 and M9 against the floorplan of release 1.0, built again
from the released RTL (`make release-floorplan`). Placement, clock tree and
wires are the new layout's own, so the frozen table keeps no placement or
clock tree, and the cell and net figures of the earlier ECO have no bound
here.

Release 1.1 is signed off by run r27: one `make signoff SIGNOFF_ARGS=--record`
of both revisions in a clean clone of 2fa3ef0 with an empty build folder and an
empty home, nothing pulled while it ran, which exited 0 in 13,445 s
(`runs/r27-release-1.1-signoff.rst`; figures in `runs/signoff.csv`). `make
release` then ended `SIGNOFF PASS pbr_decoder-1.1-base: 30 passed` and
`SIGNOFF PASS pbr_decoder-1.1-final: 30 passed`, with every recorded figure
equal:

- **Base: `SIGNOFF PASS pbr_decoder-1.1-base: 29 passed`, and every own
  script passes.** Setup +6.7 ps at SS and hold +4.6 ps at FF, both modes,
  extracted; 63,074 cells synthesized, 70,959 placed. The `clk` and `aclk`
  insertion match at the port registers is -6.9 ps at SS and +0.5 ps at FF;
  port skew 20.3 ps at SS. The frozen table passes with 0 changes to pins, pin
  order, outline and M8, V8 and M9 against release 1.0, equivalence with the
  synthesis of the patched copy passes, and the gate simulation passes 24 of
  24 runs, `rst_core_axi` among them. The own scripts: scan shift, the
  four-state reset simulation of the patched RTL and the routed netlist (four
  age-counter flops resolved by proof), reset paths, the floorplan and scan
  check, coordinates, the workload figures of the routed netlist at d = 4, die,
  pins and macros identical to release 1.0's floorplan, and the insertion
  match.
- **Final: `SIGNOFF PASS pbr_decoder-1.1-final: 29 passed`, and every own
  script passes.** Setup +12.7 ps at SS and hold +1.8 ps at FF; 62,777 cells
  synthesized, 71,218 placed. Insertion match -12.0 ps at SS and -3.8 ps at
  FF; port skew 35.2 ps at SS; the port registers lie -20.5 to +29.9 ps from
  the `clk` mean at SS, inside the plan's 30 ps by 0.1 ps. Its post-route ECO
  found no miss and left the routed block as it was. The same own scripts
  pass, with six flops resolved by proof in the reset simulation.
- Die, pins and macros of the two revisions are identical
  (`make compare-coordinates`).

- The bench of the patched copy passes 12 of 12 runs in both revisions
  (`make test-eco`). Its workload measures 2.00 headers a cycle at credit
  return delays 0 to 4 and in a phase at delay 4 in which no header finds its
  entry pinned, with a latency of 13 cycles (the bench prints 12, counted from
  the edge that takes the header). Built with 18 or 16 credits it fails, as
  review finding R35 asks. Test `rst_core_axi` holds a read or a write on the
  AXI4-Lite port while `rst_n` falls at every `clk` offset from -12 to +16, at
  both `aclk` phases (174 resets), and finds no ready high in an `aclk` cycle
  that ends in the core reset; on a copy with the reset of release 1.0 it fails
  on its first reset (`make test-eco-fault`, case `axi_reset_unmended`).
  Mutants 30 of 30 (20 of 20 in control logic) and coverage 100% of lines and
  branches in both revisions (`signoff run --only ...mutants,coverage`, before
  the release run).

The credit depth was first made as a functional ECO on the signed-off release
1.0 databases, which changed the reset term of the 66 affected register bits
in place and ended `SIGNOFF PASS pbr_decoder-eco-base: 29 passed` and `SIGNOFF
PASS pbr_decoder-eco-final: 29 passed` (r22, r23). The new layout does not need
it. Its script and make rules (`flow/eco_credit.tcl`, `flow/eco_credit.mk`,
`scripts/eco_frozen.py`, `scripts/eco_unrouted.tcl`,
`scripts/pin_access_census.tcl`) and sign-off configuration
(`signoff/pbr_decoder_eco.toml`, `signoff/pbr_decoder_eco_base.toml`,
`signoff/pbr_decoder_eco_final.toml`) stay in the tree, outside `make` and CI,
and run at commit 6d7887e, where `make signoff` builds release 1.0 and then
that ECO.

Open items and known weaknesses:

- The post-route ECO's repair loads both corners, and its view of a hold path
  from an input port can read a few ps better than the fast corner alone,
  because `at_mean_arrival` picks its reference register over all loaded
  corners. The repair now meets the one-corner reports' shortfall, with a
  delay cell where its hold repair stops short (2fa3ef0). That step placed no
  cell in r27. It was tried by hand on r25's database, where one HB1xp67 took
  `s1_copies[59]/SI` from +1.5 to +12.8 ps in the repair's view, with setup
  +21.7 ps, but that database was not routed or signed off (r26).
- The final revision's port registers lie within the plan's 30 ps of the
  `clk` mean with 0.1 ps to spare (r27), and its hold at FF is +1.8 ps.
- CI passed on a0f3cfa in 1,267 s; its runs on the later landings are not
  yet seen.
- The cause of the earlier ECO's DRT-1231 stop on the final revision is not
  named (r19, r21, `runs/r21-pin-access-census.rst`): a debug route of that ECO
  was not run. The final revision's post-route ECO still unroutes the net of
  the pin listed in `flow/eco_access_final.txt` (from release 1.0's layout)
  before its first attempt, and retries with any pin that DRT-1231 names. In
  r24 the base's post-route ECO met DRT-1231 on
  `u_queue_manager.row_entry[0][72]_reg/SE`, and the retry routed.
- Review finding R36 stays open: the release 1.0 databases were rebuilt (r17)
  with every post-route ECO figure equal to r15's, but that rebuild was not
  signed off, and release 1.1, laid out anew, no longer builds them.
- The earlier ECO's error path (new gates that do not fit among the locked
  cells, review finding R37) has no fault case.
- Test `rst_core_axi` sweeps one reset length (8 or 9 `clk` cycles) with idle
  lanes; the minimum pulse of three `aclk` cycles and shorter pulses are not
  swept, and the other reset runs check the readies against the reset model's
  cycles only.
- From global routing on, the databases of two builds of the same inputs
  differ in their bytes while every logged figure is equal (r11 against r09);
  in r15 against r14 they differ from placement on (detailed placement
  mirrored one instance more or less, DPL-0020).
- The final revision's drop is smaller than the plan's 8%: 1.9% more cells
  after synthesis and 50.9% placement utilization in release 1.0, not about
  54% (`doc/plan.rst`, "Final revision").
- 58 of the 96 `cpl0_hdr` and `cpl1_hdr` output registers lie more than 150 um
  from their pins in r09 (`doc/plan.rst`, "Floorplan", "Regions").
- The LEF abstract blocks every layer that the block uses except the M7
  tracks kept for the flit buses; the SRAM macros have typical Liberty only,
  so every timing model times them at the typical corner, and every slack on a
  path through a macro is an estimate; the handed-over SDC files give the
  routed block's clock arrivals as numbers, one file for each mode and corner,
  and each Liberty view is written in a session of its own corner
  (`doc/integration.rst`, "Views").

The block is one flat level with no hardened partition, so flat timing across
a hierarchy does not apply to it.

| target | specification | release 1.0, base revision (r09, RTL b08bf8e) | release 1.0, final revision | release 1.1, base; final (r27 sign-off, 2fa3ef0) |
|---|---|---|---|---|
| core clock | 1.0 GHz | setup +3.1 ps at SS, hold +2.3 ps at FF, both modes, extracted (sign-off), estimates (SRAM macros typical only) | setup +8.1 ps at SS, hold +5.0 ps at FF, both modes, extracted (r15 sign-off), estimates (SRAM macros typical only) | base setup +6.7 ps at SS, hold +4.6 ps at FF; final +12.7 ps and +1.8 ps; both modes, extracted; estimates (SRAM macros typical only) |
| throughput | 2 headers a cycle | 2.00 (sign-off bench; uniform traffic and single flow, credit return delay 0 to 3) | 2.00 on the RTL and on the routed netlist, 2,674 of 17,632 descriptors through 3, 6 and 12 ways (r15 sign-off gate simulation, `scripts/netlist_figures.sh`) | 2.00 on the RTL at d = 0 to 4 and unpinned at d = 4, and on the routed netlist at d = 4, one flow and unpinned (r24 gate simulation, both revisions) |
| latency | at most 13 cycles | 13, counted from the cycle of acceptance (the bench prints 12, counted from the edge that takes the header) | 13 on the RTL and on the routed netlist (r15) | 13 on the RTL and the routed netlist, both revisions (r24; the bench prints 12) |
| cells | about 50,000 | 62,467 synthesized, 70,902 placed with tree and repair buffers (sign-off); the planned size is corrected to this count (`doc/plan.rst`, "Size") | 63,669 synthesized, 71,809 placed with tree and repair buffers (r15 sign-off) | base 63,074 synthesized, 70,959 placed; final 62,777 and 71,218 |
| starting utilization | 50% | 50.2% after placement (floorplan check); 53.8% routed | 50.9% after placement (f09 floorplan check; synthesis and placement scripts unchanged since); 54.3% routed (r15) | 53.8% and 53.9% routed (own check) |
| SLVT share | at most 35% of cells | 0.9% (647 of 70,494), routed | 0.9% (659 of 71,401), routed (r15) | 1.0% (681 of 70,551) and 1.3% (890 of 70,810), routed |
| outline | 3:2, shared | 208.98 x 139.32 um die | same outline; die, pins and macros identical to the base's by `scripts/compare_coordinates.sh` (r15) | die, pins and macros identical to release 1.0 (frozen table and `scripts/compare_coordinates.sh`) |
| static IR drop | 2% per rail | 1.24% (8.67 mV) at 104.0 mW (sign-off) | 1.24% (8.68 mV) at 104.0 mW (r15 sign-off) | 1.24% (8.68 mV) at 104.2 mW; 1.25% (8.77 mV) at 104.3 mW |
| DRC, LVS | clean | 0 markers, LVS pass (sign-off) | 0 markers, LVS pass (r15 sign-off) | 0 markers, LVS pass, both revisions |
| port-register skew | 30 ps in the plan, 5% of the period at sign-off | 15.6 ps (sign-off) | 22.2 ps at SS, 17.4 ps at TT, 16.8 ps at FF (r15 sign-off) | 20.3 ps and 35.2 ps at SS (sign-off); the final's port registers lie -20.5 to +29.9 ps from the `clk` mean at SS (own check) |
| clock-pin slew | 60 ps at TT | 43.6 ps (sign-off) | 46.4 ps (r15 sign-off); f09's miss of 112.2 ps is gone | 35.7 ps and 43.0 ps |
| testbench | passes on RTL and netlists | 12 of 12 on the RTL, synthesized and routed netlists (sign-off gate simulation) | 12 of 12 on the RTL, synthesized and routed netlists (r15 sign-off) | 16 of 16 bench items, gate simulation 24 of 24, both revisions |
| coverage | 90% lines and branches | 99.5% and 99.8% (sign-off) | 99.5% and 99.8% (r15 sign-off) | 100% and 100% |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 20 of 20 (sign-off) | 30 of 30, 20 of 20 (r15 sign-off) | 100% and 100% |
| Murphi models | no error | 788,800 and 4,652,988 states, no error, each under 4 minutes (`make model`, b08bf8e) | same models | same models, unchanged by the patches (their credit depth is 2 in either release) |
| no control output unknown after reset | four-state simulation | pass on the RTL and on the synthesized and routed netlists, four age-counter flops resolved by proof (r09) | pass on the RTL and the routed netlist, two age-counter flops resolved by proof (r15) | pass on the patched RTL and the routed netlist, four (base) and six (final) age-counter flops resolved by proof |
| scan shift | every chain | 16 chains of 655 or 656 flops, 4,100 bits (r09) | 16 chains of 658 flops, 4,096 bits (r15) | 16 chains, 4,099 and 4,111 bits |
| clk and aclk insertion match | within 30 ps | -14.6 ps at SS and -5.8 ps at FF, extracted (r09) | -22.9 ps at SS, -9.4 ps at FF, extracted (r15) | base -6.9 ps at SS, +0.5 ps at FF; final -12.0 ps at SS, -3.8 ps at FF; extracted (r24: -30.4 and -30.9 ps at SS) |

The figures of the base column come from run r09 and its sign-off at commit
320adef; r11 (d3b0b67) passed them again with the release bars, r14 (e6b0ca6)
signed off the same figures on the current scripts, and r15 (fa75612, the
release run of 1.0) signed them off and passed them with the release bars once
more. The final column comes from run r15 and its sign-off at fa75612, whose
figures are all equal to r14's (e6b0ca6), except the placement utilization,
which comes from f09. The release 1.1 column comes from run r27 and its sign-off at
2fa3ef0, except the throughput and latency figures of r24, which r27's
sign-off bench and gate simulation passed again.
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

`signoff/pending` is empty: the `clk` and `aclk` insertion match of release
1.1, its last row, passes on both revisions in r27.

## Releases

| version | commit | signed off by | date of that run |
|---|---|---|---|---|
| 1.0 | 571c2f0 | r15: `make signoff SIGNOFF_ARGS=--record` at fa75612 from an empty build folder, then `make release`; `SIGNOFF PASS` on both revisions (`runs/r15-release-run.rst`) | 2026-12-21 to 2026-12-22 |
| 1.1 | b4144dd | r27: `make signoff SIGNOFF_ARGS=--record` at 2fa3ef0 from a clean clone and an empty build folder, then `make release`; `SIGNOFF PASS` on both revisions (`runs/r27-release-1.1-signoff.rst`) | 2026-12-24 |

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
