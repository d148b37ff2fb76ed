REV ?= base
BUILD ?= build/$(REV)
# The layout is built from the patched copy of the released sources (ECO COPY below).
ECO_SRC ?= build/eco/src
RTL_NAMES := $(sort $(wildcard rtl/*.sv))
RTL ?= $(addprefix $(ECO_SRC)/,$(RTL_NAMES))
FLOORPLAN ?= flow/floorplan.tcl

YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export BUILD
export TMPDIR := /tmp

.PHONY: test reset-sim reset-sim-fault reset-sim-netlist-fault synth floorplan scan place check-floorplan check-floorplan-fault clean FORCE
.PHONY: signoff signoff-revision signoff-run own-checks netlist-figures-fault netlist-figures-d4-fault check-cts check-final coordinates compare-coordinates compare-coordinates-fault port-clocks port-clocks-fault
.PHONY: reset-paths reset-paths-fault release base-unchanged-fault

# TESTS
test:
	REV=$(REV) scripts/bench.sh

# Four-state reset simulation of the RTL, or of a netlist given as NETLIST.
reset-sim:
	NETLIST="$(NETLIST)" scripts/reset_sim.sh

# The reset simulation must fail, on cpl0_valid, for a copy of the RTL whose completion
# buffer valid has lost its reset.
reset-sim-fault:
	status=0; scripts/reset_sim.sh --fault tests/faults/cpl_valid_no_reset.patch || status=$$?; \
	test $$status -eq 1 && grep -Eq '^cpl0_valid +x +unknown' build/reset_sim/fault/sim.log

synth: $(BUILD)/1_synth.v $(BUILD)/units/1_synth_units.rpt
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/2_scan.odb
place: $(BUILD)/3_place.odb

# STAGE KEYS
# A key holds the hash of a stage's inputs and the tools' versions. It is rewritten only
# when that hash changes, so a stage is redone when the content of its inputs changes,
# whatever their dates.
define key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(REV)"; $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

YOSYS_VERSION := $(YOSYS) -V
OPENROAD_VERSION := $(OPENROAD) -version

# SYNTHESIS
SYNTH_INPUTS := $(RTL) flow/synth.tcl flow/settings.tcl

$(BUILD)/1_synth.key: FORCE $(if $(ECO_SRC_READY),,$(ECO_SRC).log)
	$(call key,$(SYNTH_INPUTS),$(YOSYS_VERSION))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	REV=$(REV) RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl > $(BUILD)/1_synth.log 2>&1

# The count by unit comes from a second run that keeps the units' hierarchy.
$(BUILD)/units/1_synth_units.rpt: $(BUILD)/1_synth.key
	mkdir -p $(@D)
	UNITS=1 REV=$(REV) BUILD=$(@D) RTL_FILES="$(RTL)" $(YOSYS) -c flow/synth.tcl > $(@D)/1_synth.log 2>&1

# The flow's constraints are the functional mode's, read with the test pins free.
$(BUILD)/1_synth.sdc: constraints/func.sdc
	mkdir -p $(@D)
	cp $< $@

# ECO COPY
# Release 1.1 changes the released sources only through two patches, eco/credit20.patch
# (the credit depth) and eco/axi_reset.patch (the AXI4-Lite port's reset), which make
# eco-src applies in that order to a copy in build/eco/src. The copy is made again when a
# patch or a released source changes, whichever revision is asked for, and a patch that
# does not apply exactly leaves no copy behind.
ECO_PATCH ?= eco/credit20.patch eco/axi_reset.patch
ECO_SRC_DIRS := rtl tb model models tests
ECO_SRC_INPUTS = $(ECO_PATCH) $(shell find $(ECO_SRC_DIRS) -type f | LC_ALL=C sort)

.PHONY: eco-src eco-src-fault test-eco test-eco-depth test-eco-fault synth-eco

eco-src: $(ECO_SRC).log

$(ECO_SRC).key: override REV := any
$(ECO_SRC).key: FORCE
	$(call key,$(ECO_SRC_INPUTS),patch --version)

$(ECO_SRC).log: $(ECO_SRC).key
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_SRC_DIRS) $(ECO_SRC).new/
	: > $@
	for p in $(abspath $(ECO_PATCH)); do \
	    echo "applying $$p" >> $@; \
	    patch -d $(ECO_SRC).new -p1 --forward --no-backup-if-mismatch --fuzz=0 -i $$p < /dev/null >> $@ 2>&1 \
	        || { cat $@; rm -rf $(ECO_SRC).new; exit 1; }; \
	done
	cat $@
	mv $(ECO_SRC).new $(ECO_SRC)

# The copy must not be made from a patch whose context line differs from the released
# RTL by one character.
ECO_SRC_FAULT = build/eco/fault

eco-src-fault:
	mkdir -p $(ECO_SRC_FAULT)
	sed 's/^ module pbr_decoder #($$/ module pbr_decoder  #(/' $(firstword $(ECO_PATCH)) > $(ECO_SRC_FAULT)/context.patch
	! cmp -s $(firstword $(ECO_PATCH)) $(ECO_SRC_FAULT)/context.patch
	status=0; $(MAKE) --no-print-directory eco-src ECO_PATCH=$(ECO_SRC_FAULT)/context.patch ECO_SRC=$(ECO_SRC_FAULT)/src \
	    > $(ECO_SRC_FAULT)/context.log 2>&1 || status=$$?; \
	cat $(ECO_SRC_FAULT)/context.log; \
	test $$status -ne 0 && grep -q '^Hunk #1 FAILED' $(ECO_SRC_FAULT)/context.log && test ! -e $(ECO_SRC_FAULT)/src
	@echo "eco-src-fault: no copy is made from a patch that does not apply exactly, as it must"

# The released bench entries on the copy, into build/bench_eco or build/bench_eco_final.
test-eco:
	REV=$(REV) BENCH_ECO=1 scripts/bench.sh

# The bench of the ECO copy with CREDIT_INIT set to ECO_DEPTH in the RTL and the model.
ECO_DEPTH ?= 20
ECO_DEPTH_TEST ?=

test-eco-depth:
	REV=$(REV) scripts/eco_bench_depth.sh $(ECO_DEPTH) $(ECO_DEPTH_TEST)

# The copies at depths 18 and 16 and those with a fault in eco/faults must fail.
test-eco-fault:
	REV=$(REV) scripts/eco_bench_faults.sh

# Synthesis of the patched RTL with the released flow, into build/eco-REV-synth.
ECO_SYNTH_BUILD = build/eco-$(REV)-synth

synth-eco: $(if $(ECO_SRC_READY),,eco-src)
	$(MAKE) synth REV=$(REV) BUILD=$(ECO_SYNTH_BUILD) RTL="$(addprefix $(ECO_SRC)/,$(RTL))"

# FLOORPLAN
# The outline is fixed at RTL freeze, and both revisions read it.
OUTLINE ?= flow/outline.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(BUILD)/1_synth.sdc $(FLOORPLAN) flow/settings.tcl $(OUTLINE)

$(BUILD)/2_floorplan.key: $(BUILD)/1_synth.v $(BUILD)/1_synth.sdc FORCE
	$(call key,$(FLOORPLAN_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key
	OUTLINE=$(OUTLINE) $(OPENROAD) -no_init -exit $(FLOORPLAN) > $(BUILD)/2_floorplan.log 2>&1

# SCAN
SCAN_INPUTS := $(BUILD)/2_floorplan.odb $(BUILD)/1_synth.scan_exclude flow/scan.tcl flow/settings.tcl

$(BUILD)/2_scan.key: $(BUILD)/2_floorplan.odb FORCE
	$(call key,$(SCAN_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.key
	$(OPENROAD) -no_init -exit flow/scan.tcl > $(BUILD)/2_scan.log 2>&1

# PLACEMENT
PLACE_INPUTS := $(BUILD)/2_scan.odb $(BUILD)/1_synth.sdc flow/place.tcl flow/settings.tcl

$(BUILD)/3_place.key: $(BUILD)/2_scan.odb FORCE
	$(call key,$(PLACE_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/3_place.odb: $(BUILD)/3_place.key
	$(OPENROAD) -no_init -exit flow/place.tcl > $(BUILD)/3_place.log 2>&1

# CHECKS
check-floorplan: $(BUILD)/3_place.odb
	BUILD=$(BUILD) STAGE=place $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a database with a turned macro and on one with a moved pin, and
# on the SLVT share once the LVT cells are swapped to SLVT.
check-floorplan-fault: $(BUILD)/3_place.odb
	! DAMAGE=macro BUILD=$(BUILD) STAGE=place $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	! DAMAGE=pin BUILD=$(BUILD) STAGE=place $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	status=0; DAMAGE=slvt BUILD=$(BUILD) STAGE=place $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(BUILD)/check_slvt_fault.log || status=$$?; \
	cat $(BUILD)/check_slvt_fault.log; \
	test $$status -eq 1 && grep -q '^FAIL SLVT' $(BUILD)/check_slvt_fault.log

# The same check on the clock-tree and final databases, chains traced.
check-cts: $(BUILD)/4_cts.odb
	BUILD=$(BUILD) STAGE=cts $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-final: $(BUILD)/6_final.odb
	BUILD=$(BUILD) STAGE=final $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The netlist reset simulation must fail for a copy of the synthesized netlist in which one
# age counter flop holds its power-up value instead of loading its reset.
reset-sim-netlist-fault: $(BUILD)/1_synth.v
	status=0; NETLIST=$< scripts/reset_sim.sh --hold 'u_hop_select.age_c[0][8]_reg' || status=$$?; \
	test $$status -eq 1 && grep -q '^no reset u_hop_select.age_c\[0\]\[8\]_reg$$' build/reset_sim/hold/proof.txt \
	    && grep -q '^RESET X FAIL' build/reset_sim/hold/forced.log
	@echo "reset-sim-netlist-fault: the check fails on a netlist whose age_c[0][8] holds as it must"

# BASE NETLIST UNCHANGED BY THE FINAL REVISION
# scripts/base_unchanged.sh must fail on a copy of the synthesized netlist with two gates'
# functions exchanged (cell counts kept, so only the proof can see it) and on a copy with
# one inverter upsized (function kept, so only the cell counts can see it).
BASE_UNCHANGED_FAULT = $(BUILD)/base_unchanged_fault

base-unchanged-fault: $(BUILD)/1_synth.v
	mkdir -p $(BASE_UNCHANGED_FAULT)
	awk '!a && /^  NAND2x1_ASAP7_75t_L /{sub(/NAND2x1_/, "NOR2x1_"); a = 1; print; next} \
	     !b && /^  NOR2x1_ASAP7_75t_L /{sub(/NOR2x1_/, "NAND2x1_"); b = 1} {print}' \
	    $< > $(BASE_UNCHANGED_FAULT)/swapped.v
	awk '!a && /^  INVx1_ASAP7_75t_L /{sub(/INVx1_/, "INVx2_"); a = 1} {print}' \
	    $< > $(BASE_UNCHANGED_FAULT)/upsized.v
	status=0; scripts/base_unchanged.sh $< $(BASE_UNCHANGED_FAULT)/swapped.v $(BASE_UNCHANGED_FAULT)/swapped \
	    > $(BASE_UNCHANGED_FAULT)/swapped.log || status=$$?; \
	cat $(BASE_UNCHANGED_FAULT)/swapped.log; \
	test $$status -eq 1 && grep -q '^PASS cells by type' $(BASE_UNCHANGED_FAULT)/swapped.log \
	    && grep -q '^FAIL equivalence' $(BASE_UNCHANGED_FAULT)/swapped.log
	status=0; scripts/base_unchanged.sh $< $(BASE_UNCHANGED_FAULT)/upsized.v $(BASE_UNCHANGED_FAULT)/upsized \
	    > $(BASE_UNCHANGED_FAULT)/upsized.log || status=$$?; \
	cat $(BASE_UNCHANGED_FAULT)/upsized.log; \
	test $$status -eq 1 && grep -q '^FAIL cells INVx1_ASAP7_75t_L: ' $(BASE_UNCHANGED_FAULT)/upsized.log \
	    && grep -q '^FAIL base netlist changed' $(BASE_UNCHANGED_FAULT)/upsized.log
	@echo "base-unchanged-fault: the check fails on a netlist with two gates exchanged and on one with an inverter upsized, as it must"

# RESET PATHS
# In functional mode the reset pins may reach only the D pins of the first synchronizer
# stages, and no asynchronous pin in any mode. A netlist given as NETLIST is checked
# instead of the synthesized one.
RESET_PATHS_NETLIST = $(or $(NETLIST),$(BUILD)/1_synth.v)

reset-paths: $(RESET_PATHS_NETLIST)
	NETLIST=$< $(STA) -no_init -no_splash -exit scripts/reset_paths.tcl

# The check must fail on a netlist whose synchronizers clear both stages from the pin.
reset-paths-fault:
	mkdir -p $(BUILD)
	status=0; NETLIST=tests/cases/reset_async_clear.v TOP=reset_async_clear \
	    $(STA) -no_init -no_splash -exit scripts/reset_paths.tcl > $(BUILD)/reset_paths_fault.log || status=$$?; \
	cat $(BUILD)/reset_paths_fault.log; \
	test $$status -eq 1 \
	    && grep -q '^FAIL endpoints aresetn: 2 of 2 ' $(BUILD)/reset_paths_fault.log \
	    && grep -q '^FAIL async rst_n: u_sync_rst.second_reg/RESETN second stage' $(BUILD)/reset_paths_fault.log \
	    && grep -q '^FAIL async aresetn: u_sync_arst.second_reg/RESETN second stage' $(BUILD)/reset_paths_fault.log
	@echo "reset-paths-fault: the check fails on tests/cases/reset_async_clear.v as it must"

# PIN AND MACRO COORDINATES
# The final revision must keep the base's outline, pins and macros.
COORDINATES_FROM ?= 6_final.odb
BASE_BUILD ?= build/base
FINAL_BUILD ?= build/final

coordinates: $(BUILD)/coordinates.txt

%/coordinates.txt: %/$(COORDINATES_FROM) scripts/write_coordinates.tcl
	ODB=$< OUT=$@ $(OPENROAD) -no_init -exit scripts/write_coordinates.tcl

compare-coordinates: $(BASE_BUILD)/coordinates.txt $(FINAL_BUILD)/coordinates.txt
	scripts/compare_coordinates.sh $(BASE_BUILD)/coordinates.txt $(FINAL_BUILD)/coordinates.txt

# The comparison must fail, and name the pin, on a copy with ing0_valid one M4 track higher.
compare-coordinates-fault: $(BUILD)/coordinates.txt
	awk '$$1 == "pin" && $$2 == "ing0_valid" {$$5 = sprintf("%.3f", $$5 + 0.048); $$7 = sprintf("%.3f", $$7 + 0.048)} {print}' \
	    $< > $(BUILD)/coordinates_moved.txt
	status=0; scripts/compare_coordinates.sh $< $(BUILD)/coordinates_moved.txt > $(BUILD)/compare_coordinates_fault.log || status=$$?; \
	cat $(BUILD)/compare_coordinates_fault.log; \
	test $$status -eq 1 && grep -q '^FAIL pin' $(BUILD)/compare_coordinates_fault.log \
	    && grep -q 'other: *pin ing0_valid ' $(BUILD)/compare_coordinates_fault.log

# CLOCK INSERTION AT THE PORT REGISTERS
# One session a corner. PARASITICS=global reads the global route of the database, and
# SPEF=FILE reads extracted parasitics instead of the placement estimate. The final
# database is read with the extraction of the ECO stage.
PORT_CLOCKS_FROM ?= 6_final.odb

PORT_CLOCKS_SPEF = $(if $(filter 6_final.odb,$(PORT_CLOCKS_FROM)),$(BUILD)/5_eco.spef)

port-clocks: $(BUILD)/$(PORT_CLOCKS_FROM) $(BUILD)/1_synth.sdc
	status=0; \
	for corner in slow fast; do \
	    $(if $(PORT_CLOCKS_SPEF),SPEF=$(PORT_CLOCKS_SPEF)) ODB=$< CORNER=$$corner $(OPENROAD) -no_init -exit scripts/port_clock_report.tcl || status=1; \
	done; \
	exit $$status

# The match must fail when aclk arrives 100 ps late at its root.
port-clocks-fault: $(BUILD)/$(PORT_CLOCKS_FROM) $(BUILD)/1_synth.sdc
	status=0; ACLK_DELAY=100 ODB=$< CORNER=slow $(OPENROAD) -no_init -exit scripts/port_clock_report.tcl \
	    > $(BUILD)/port_clocks_fault.log || status=$$?; \
	cat $(BUILD)/port_clocks_fault.log; \
	test $$status -eq 1 && grep -q '^FAIL insertion match' $(BUILD)/port_clocks_fault.log

# SIGN-OFF
# make signoff rebuilds each revision in REVS from the patched copy to GDS and views, with
# the floorplan of release 1.0 beside it, runs the whole sign-off
# (signoff/pbr_decoder_1_1.toml) and the project's own scripts on it, and compares the
# revisions' pins and macros with each other and with release 1.0. The patched copy of the
# sources is made once, before the revisions start, since both read it. The
# revisions build side by side, each into build/signoff/REV.log, but the stages that need
# the most memory take one lock, so that only one of them runs at a time: detailed routing
# (about 27 GB), the post-route ECO, and signoff run, whose checks together held about 20 GB
# beside a detailed route and got it killed for want of memory (run r14). The lock also
# keeps signoff run --record of the two revisions, which writes every revision's rows into
# one file, from running at once. The project's own scripts after it (Icarus simulations and
# single OpenROAD or STA sessions of the block) run outside the lock, which shortens the
# locked chain by their time (1,671 s for the final revision in r14). Each stage's start, end and wall time
# (lock wait included) go to build/signoff/times.txt. Every step runs, and the target fails
# if any of them failed. SIGNOFF_ARGS passes --record to signoff run (sign-off refuses
# --record and --release in one run, since a release compares its figures with the record).
#
# make release runs signoff run --release on each revision in REVS, one after the other
# (each needs about 20 GB), on the builds that make signoff left, into
# build/signoff/REV-release (log of the same name).
REVS ?= base final
SIGNOFF_STAGES := synth floorplan release-floorplan scan place scan_stitch cts global route eco final views \
    signoff-run own-checks
HEAVY_STAGES := route eco signoff-run
SIGNOFF_ARGS ?=
SIGNOFF_OUT ?= build/signoff/$(REV)
DESIGN_FILE := $(if $(filter final,$(REV)),design.eco.final.json,design.eco.json)
SIGNOFF_CONFIG := signoff/pbr_decoder_1_1.toml

signoff:
	mkdir -p build/signoff
	: > build/signoff/times.txt
	$(MAKE) eco-src
	started=$$(date +%s); jobs=; \
	for rev in $(REVS); do \
	    ( status=0; \
	      for stage in $(SIGNOFF_STAGES); do \
	          lock=; case " $(HEAVY_STAGES) " in *" $$stage "*) lock="flock build/signoff/heavy.lock";; esac; \
	          start=$$(date +%s); \
	          $$lock $(MAKE) $$stage REV=$$rev BUILD=build/$$rev ECO_SRC_READY=1 || status=1; \
	          end=$$(date +%s); \
	          echo "$$rev $$stage $$(date -u -d @$$start +%H:%M:%S) $$(date -u -d @$$end +%H:%M:%S) $$(( end - start )) s" \
	              >> build/signoff/times.txt; \
	      done; \
	      echo "$$rev exit $$status" >> build/signoff/times.txt; \
	      exit $$status ) > build/signoff/$$rev.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for rev in $(REVS); do tail -n 40 build/signoff/$$rev.log; done; \
	if [ "$(words $(REVS))" -gt 1 ]; then \
	    $(MAKE) compare-coordinates BASE_BUILD=build/base FINAL_BUILD=build/final || status=1; \
	fi; \
	echo "all $$(( $$(date +%s) - started )) s, exit $$status" | tee -a build/signoff/times.txt; \
	cat build/signoff/times.txt; \
	exit $$status

release:
	mkdir -p build/signoff
	status=0; \
	for rev in $(REVS); do \
	    design=design.eco.json; [ $$rev = final ] && design=design.eco.final.json; \
	    signoff run $(SIGNOFF_CONFIG) -D revision=$$rev -D design_file=$$design \
	        --out build/signoff/$$rev-release --release > build/signoff/$$rev-release.log 2>&1 || status=1; \
	    tail -n 3 build/signoff/$$rev-release.log; \
	done; \
	exit $$status

# make signoff-revision is the sign-off of one built revision: signoff run, then the
# project's own scripts, which run even when signoff run fails.
signoff-revision:
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-run: $(BUILD)/6_final.gds release-floorplan
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REV) -D design_file=$(DESIGN_FILE) --out $(SIGNOFF_OUT) \
	    $(SIGNOFF_ARGS)

own-checks: $(BUILD)/6_final.gds
	status=0; \
	$(MAKE) scan_shift || status=1; \
	DESIGN_FILE=$(DESIGN_FILE) $(MAKE) reset-sim || status=1; \
	$(MAKE) reset-sim NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) reset-paths NETLIST=$(BUILD)/6_final.v || status=1; \
	$(MAKE) check-final || status=1; \
	$(MAKE) coordinates || status=1; \
	$(MAKE) port-clocks || status=1; \
	scripts/netlist_figures.sh $(SIGNOFF_OUT) eco || status=1; \
	$(MAKE) release-coordinates || status=1; \
	exit $$status

# RELEASE 1.0 FLOORPLAN
# The floorplan of the released RTL, against which sign-off holds the pins, the outline and
# the top grid layers of this layout ([frozen]), and the project's script its die, pins and
# macros.
RELEASE_BUILD = build/release-1.0/$(REV)
RELEASE_FLOORPLAN = $(RELEASE_BUILD)/2_floorplan.odb

.PHONY: release-floorplan release-coordinates
release-floorplan:
	$(MAKE) --no-print-directory floorplan REV=$(REV) BUILD=$(RELEASE_BUILD) RTL="$(RTL_NAMES)" ECO_SRC_READY=1

release-coordinates: $(BUILD)/coordinates.txt release-floorplan
	ODB=$(RELEASE_FLOORPLAN) OUT=$(RELEASE_BUILD)/coordinates.txt $(OPENROAD) -no_init -exit scripts/write_coordinates.tcl
	scripts/compare_coordinates.sh $(RELEASE_BUILD)/coordinates.txt $(BUILD)/coordinates.txt

# The figures of the routed netlist must fail on a copy of a workload log at 1.90 headers a
# cycle.
netlist-figures-fault:
	rm -rf $(BUILD)/figures_fault && mkdir -p $(BUILD)/figures_fault/gatesim/final
	for log in $(SIGNOFF_OUT)/gatesim/final/run.test=*.log; do \
	    sed 's/^FIGURE headers_per_cycle .*/FIGURE headers_per_cycle 1.90/' "$$log" > $(BUILD)/figures_fault/gatesim/final/$$(basename "$$log"); \
	done
	status=0; scripts/netlist_figures.sh $(BUILD)/figures_fault > $(BUILD)/figures_fault.log || status=$$?; \
	cat $(BUILD)/figures_fault.log; \
	test $$status -eq 1 && grep -q '^FAIL run.test=workload.*headers_per_cycle 1.90' $(BUILD)/figures_fault.log

# The figures at a credit return delay of 4 must fail on a copy of the workload log in which
# the headers a cycle at that delay read 1.90.
netlist-figures-d4-fault:
	rm -rf $(BUILD)/figures_d4_fault && mkdir -p $(BUILD)/figures_d4_fault/gatesim/final
	ls $(SIGNOFF_OUT)/gatesim/final/run.test=*.log > /dev/null
	for log in $(SIGNOFF_OUT)/gatesim/final/run.test=*.log; do \
	    sed 's/^FIGURE headers_per_cycle_d4 .*/FIGURE headers_per_cycle_d4 1.90/' "$$log" \
	        > $(BUILD)/figures_d4_fault/gatesim/final/$$(basename "$$log"); \
	done
	status=0; scripts/netlist_figures.sh $(BUILD)/figures_d4_fault eco > $(BUILD)/figures_d4_fault.log || status=$$?; \
	cat $(BUILD)/figures_d4_fault.log; \
	test $$status -eq 1 && grep -q '^FAIL run.test=workload.*headers_per_cycle_d4 1.90' $(BUILD)/figures_d4_fault.log \
	    && ! grep -q '^FAIL .*headers_per_cycle ' $(BUILD)/figures_d4_fault.log

clean:
	rm -rf $(BUILD)

FORCE:

include model/model.mk
include flow/backend.mk
include flow/views.mk
