.PHONY: eco-credit eco-credit-edit eco-credit-route eco-credit-repair eco-credit-reroute eco-credit-edit-fault \
    eco-signoff-run eco-own-checks eco-signoff-revision eco-netlist-figures-fault \
    eco-unrouted-fault

# CREDIT_INIT 20 ON THE SIGNED-OFF DATABASES
# The ECO starts from a revision's signed-off database (build/REV/5_eco.odb with its
# extraction) and builds build/eco-REV, whose 5_eco.odb, 6_final.* and views/ carry the
# names that sign-off and the view rules expect. The revision's own build is only read:
# its files are hashed into the keys here, never made prerequisites, so that this make
# never starts a stage of the released flow. Its steps:
#   eco-credit-edit     the gate edits, legalized with every placed cell locked
#   eco-credit-route    detailed route of the changed nets
#   eco-credit-repair   timing at both corners on the extraction, threshold swaps and
#                       hold buffers in free sites
#   eco-credit-reroute  detailed route of what the repair changed, then extraction
#   eco-credit          final views, and the change record with the slack of the
#                       changed registers before and after
# Each detailed route takes the heavy lock of make signoff itself (about 27 GB), so the
# stage must not be run under that lock. It retries on DRT-1231 as the released
# post-route ECO does, at most three times, with the named pin's net unrouted too.
# These rules are left out of a make whose BUILD is an ECO folder, where flow/backend.mk
# and flow/views.mk name the same files.
ifeq ($(filter build/eco-%,$(BUILD)),)

ECO_CREDIT_SOURCE := build/$(REV)
ECO_CREDIT_BUILD := build/eco-$(REV)
ECO_CREDIT_THREADS ?= 8
ECO_CREDIT_LOCK ?= flock build/signoff/heavy.lock
ECO_CREDIT_ENV = BUILD=$(ECO_CREDIT_BUILD) SOURCE=$(ECO_CREDIT_SOURCE)
ECO_CREDIT = $(ECO_CREDIT_ENV) $(OPENROAD) -no_init -exit flow/eco_credit.tcl

eco-credit-edit: $(ECO_CREDIT_BUILD)/5_credit_edit.odb
eco-credit-route: $(ECO_CREDIT_BUILD)/5_credit_route.odb
eco-credit-repair: $(ECO_CREDIT_BUILD)/5_credit_repair.odb
eco-credit-reroute: $(ECO_CREDIT_BUILD)/5_eco.odb
eco-credit: $(ECO_CREDIT_BUILD)/eco_credit.rpt $(ECO_CREDIT_BUILD)/views/SHA256SUMS

# Detailed route of ODB into OUT, retried on a pin without access
define eco_credit_detail
mkdir -p build/signoff; \
	rm -f $(2).access; \
	for attempt in 1 2 3 4; do \
	    log=$(basename $(2))_$$attempt.log; \
	    if $(ECO_CREDIT_LOCK) env $(ECO_CREDIT_ENV) STEP=detail ODB=$(1) OUT=$(2) ACCESS=$(2).access \
	        ROUTE_THREADS=$(ECO_CREDIT_THREADS) $(OPENROAD) -no_init -exit flow/eco_credit.tcl > $$log 2>&1; then break; fi; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	    if [ -z "$$pin" ] || [ $$attempt -eq 4 ]; then echo "ECO detailed route failed, see $$log"; exit 1; fi; \
	    echo "$$pin" >> $(2).access; \
	done
endef

# EDIT
ECO_CREDIT_EDIT_INPUTS := $(ECO_CREDIT_SOURCE)/5_eco.odb $(ECO_CREDIT_SOURCE)/1_synth.sdc flow/eco_credit.tcl flow/settings.tcl

$(ECO_CREDIT_BUILD)/5_credit_edit.key: FORCE
	$(call key,$(ECO_CREDIT_EDIT_INPUTS),$(OPENROAD_VERSION))

$(ECO_CREDIT_BUILD)/5_credit_edit.odb: $(ECO_CREDIT_BUILD)/5_credit_edit.key
	STEP=edit ODB=$(ECO_CREDIT_SOURCE)/5_eco.odb $(ECO_CREDIT) > $(ECO_CREDIT_BUILD)/5_credit_edit.log 2>&1

# The edit step must stop, before it writes a database, when a replaced gate's reset pin
# is given the other polarity.
ECO_CREDIT_FAULT = $(ECO_CREDIT_BUILD)/fault

eco-credit-edit-fault:
	mkdir -p $(ECO_CREDIT_FAULT)
	rm -f $(ECO_CREDIT_FAULT)/5_credit_edit.odb
	status=0; FAULT=polarity BUILD=$(ECO_CREDIT_FAULT) SOURCE=$(ECO_CREDIT_SOURCE) STEP=edit ODB=$(ECO_CREDIT_SOURCE)/5_eco.odb \
	    $(OPENROAD) -no_init -exit flow/eco_credit.tcl > $(ECO_CREDIT_FAULT)/edit.log 2>&1 || status=$$?; \
	grep 'FLW-008[01]' $(ECO_CREDIT_FAULT)/edit.log; \
	test $$status -ne 0 && grep -q 'FLW-008[01]' $(ECO_CREDIT_FAULT)/edit.log && test ! -e $(ECO_CREDIT_FAULT)/5_credit_edit.odb
	@echo "eco-credit-edit-fault: the proof rejects an edit whose reset pin has the wrong polarity, as it must"

# ROUTE
ECO_CREDIT_ROUTE_INPUTS := $(ECO_CREDIT_BUILD)/5_credit_edit.odb flow/eco_credit.tcl flow/settings.tcl

$(ECO_CREDIT_BUILD)/5_credit_route.key: $(ECO_CREDIT_BUILD)/5_credit_edit.odb FORCE
	$(call key,$(ECO_CREDIT_ROUTE_INPUTS),$(OPENROAD_VERSION); echo threads $(ECO_CREDIT_THREADS))

$(ECO_CREDIT_BUILD)/5_credit_route.odb: $(ECO_CREDIT_BUILD)/5_credit_route.key
	$(call eco_credit_detail,$(ECO_CREDIT_BUILD)/5_credit_edit.odb,$@)

# REPAIR
ECO_CREDIT_REPAIR_INPUTS := $(ECO_CREDIT_BUILD)/5_credit_route.odb $(ECO_CREDIT_SOURCE)/1_synth.sdc \
    flow/eco_credit.tcl flow/settings.tcl

$(ECO_CREDIT_BUILD)/5_credit_repair.key: $(ECO_CREDIT_BUILD)/5_credit_route.odb FORCE
	$(call key,$(ECO_CREDIT_REPAIR_INPUTS),$(OPENROAD_VERSION))

$(ECO_CREDIT_BUILD)/5_credit_repair.odb: $(ECO_CREDIT_BUILD)/5_credit_repair.key
	STEP=extract ODB=$(ECO_CREDIT_BUILD)/5_credit_route.odb $(ECO_CREDIT) > $(ECO_CREDIT_BUILD)/5_credit_route_extract.log 2>&1
	for corner in slow fast; do \
	    STEP=report ODB=$(ECO_CREDIT_BUILD)/5_credit_route.odb SPEF=$(ECO_CREDIT_BUILD)/5_credit_route.spef CORNER=$$corner \
	        OUT=$(ECO_CREDIT_BUILD)/eco_credit_route_$$corner.txt $(ECO_CREDIT) \
	        > $(ECO_CREDIT_BUILD)/5_credit_route_$$corner.log 2>&1 || exit 1; \
	done
	STEP=repair ODB=$(ECO_CREDIT_BUILD)/5_credit_route.odb $(ECO_CREDIT) > $(ECO_CREDIT_BUILD)/5_credit_repair.log 2>&1

# REROUTE
ECO_CREDIT_REROUTE_INPUTS := $(ECO_CREDIT_BUILD)/5_credit_repair.odb flow/eco_credit.tcl flow/settings.tcl

$(ECO_CREDIT_BUILD)/5_eco.key: $(ECO_CREDIT_BUILD)/5_credit_repair.odb FORCE
	$(call key,$(ECO_CREDIT_REROUTE_INPUTS),$(OPENROAD_VERSION); echo threads $(ECO_CREDIT_THREADS))

# The repair's threshold swaps keep every pin, but they are made inside incremental global
# routing, which takes the wires off the nets of each swapped cell (run r22: 11 nets after
# 4 swaps on the base, which 5_credit_repair_nets.txt, the nets whose pins changed, does
# not list). So the nets to route are counted on the repaired database itself
# (scripts/eco_unrouted.tcl); only a repair that leaves none is copied without a route
# and without the lock. The final database must then have no signal net without wires.
$(ECO_CREDIT_BUILD)/5_eco.odb: $(ECO_CREDIT_BUILD)/5_eco.key
	ODB=$(ECO_CREDIT_BUILD)/5_credit_repair.odb $(OPENROAD) -no_init -exit scripts/eco_unrouted.tcl \
	    > $(ECO_CREDIT_BUILD)/5_credit_repair_unrouted.log 2>&1
	grep '^eco unrouted: ' $(ECO_CREDIT_BUILD)/5_credit_repair_unrouted.log
	if grep -q '^eco unrouted: 0 of ' $(ECO_CREDIT_BUILD)/5_credit_repair_unrouted.log; then \
	    cp $(ECO_CREDIT_BUILD)/5_credit_repair.odb $@; \
	else \
	    $(call eco_credit_detail,$(ECO_CREDIT_BUILD)/5_credit_repair.odb,$@); \
	fi
	CHECK=1 ODB=$@ $(OPENROAD) -no_init -exit scripts/eco_unrouted.tcl > $(ECO_CREDIT_BUILD)/5_eco_unrouted.log 2>&1 \
	    || { cat $(ECO_CREDIT_BUILD)/5_eco_unrouted.log; rm -f $@; exit 1; }
	grep -E '^(eco unrouted|PASS)' $(ECO_CREDIT_BUILD)/5_eco_unrouted.log
	STEP=extract ODB=$@ $(ECO_CREDIT) > $(ECO_CREDIT_BUILD)/5_eco_extract.log 2>&1

# The check must fail on a copy of the ECO's database with one net's wires taken off.
eco-unrouted-fault:
	status=0; FAULT=1 CHECK=1 ODB=$(ECO_CREDIT_BUILD)/5_eco.odb $(OPENROAD) -no_init -exit scripts/eco_unrouted.tcl \
	    > $(ECO_CREDIT_BUILD)/eco_unrouted_fault.log 2>&1 || status=$$?; \
	grep -E '^(eco unrouted|FAIL)' $(ECO_CREDIT_BUILD)/eco_unrouted_fault.log; \
	test $$status -ne 0 && grep -q '^FAIL 1 signal nets without wires' $(ECO_CREDIT_BUILD)/eco_unrouted_fault.log
	@echo "eco-unrouted-fault: the check fails on a database with one net's wires taken off, as it must"

$(ECO_CREDIT_BUILD)/5_eco.spef: $(ECO_CREDIT_BUILD)/5_eco.odb ;

# FINAL VIEWS
# flow/final.tcl reads BUILD/5_eco.odb. The view rules run in a make of their own with
# BUILD set to the ECO folder and the final files marked old, so that nothing of the
# released flow is rebuilt there.
ECO_CREDIT_FINAL_INPUTS := $(ECO_CREDIT_BUILD)/5_eco.odb flow/final.tcl flow/stream_gds.py flow/settings.tcl

$(ECO_CREDIT_BUILD)/6_final.key: $(ECO_CREDIT_BUILD)/5_eco.odb FORCE
	$(call key,$(ECO_CREDIT_FINAL_INPUTS),$(OPENROAD_VERSION); $(KLAYOUT_VERSION))

$(ECO_CREDIT_BUILD)/6_final.gds: $(ECO_CREDIT_BUILD)/6_final.key
	BUILD=$(ECO_CREDIT_BUILD) $(OPENROAD) -no_init -exit flow/final.tcl > $(ECO_CREDIT_BUILD)/6_final.log 2>&1

$(ECO_CREDIT_BUILD)/6_final.odb $(ECO_CREDIT_BUILD)/6_final.def $(ECO_CREDIT_BUILD)/6_final.v: $(ECO_CREDIT_BUILD)/6_final.gds ;

$(ECO_CREDIT_BUILD)/views/SHA256SUMS: $(ECO_CREDIT_BUILD)/6_final.gds FORCE
	$(MAKE) views REV=$(REV) BUILD=$(ECO_CREDIT_BUILD) -o $(ECO_CREDIT_BUILD)/6_final.odb \
	    -o $(ECO_CREDIT_BUILD)/6_final.gds -o $(ECO_CREDIT_BUILD)/6_final.v

# RECORD
# Timing of the changed registers before (the signed-off database and its extraction)
# and after, one corner a session, then the cells and nets that differ.
ECO_CREDIT_RECORD_INPUTS := $(ECO_CREDIT_SOURCE)/5_eco.odb $(ECO_CREDIT_SOURCE)/5_eco.spef $(ECO_CREDIT_BUILD)/5_eco.odb \
    $(ECO_CREDIT_BUILD)/5_eco.spef $(ECO_CREDIT_SOURCE)/1_synth.sdc flow/eco_credit.tcl flow/settings.tcl

$(ECO_CREDIT_BUILD)/eco_credit.key: $(ECO_CREDIT_BUILD)/5_eco.odb FORCE
	$(call key,$(ECO_CREDIT_RECORD_INPUTS),$(OPENROAD_VERSION))

$(ECO_CREDIT_BUILD)/eco_credit.rpt: $(ECO_CREDIT_BUILD)/eco_credit.key
	for corner in slow fast; do \
	    STEP=report ODB=$(ECO_CREDIT_SOURCE)/5_eco.odb SPEF=$(ECO_CREDIT_SOURCE)/5_eco.spef CORNER=$$corner \
	        OUT=$(ECO_CREDIT_BUILD)/eco_credit_before_$$corner.txt $(ECO_CREDIT) \
	        > $(ECO_CREDIT_BUILD)/eco_credit_before_$$corner.log 2>&1 || exit 1; \
	    STEP=report ODB=$(ECO_CREDIT_BUILD)/5_eco.odb SPEF=$(ECO_CREDIT_BUILD)/5_eco.spef CORNER=$$corner \
	        OUT=$(ECO_CREDIT_BUILD)/eco_credit_after_$$corner.txt $(ECO_CREDIT) \
	        > $(ECO_CREDIT_BUILD)/eco_credit_after_$$corner.log 2>&1 || exit 1; \
	done
	STEP=record $(ECO_CREDIT) > $(ECO_CREDIT_BUILD)/eco_credit_record.log 2>&1
	cat $@

# SIGN-OFF OF THE ECO
# signoff run of signoff/pbr_decoder_eco.toml on build/eco-REV, with the patched copy as
# its design and the synthesis of the patched RTL (make synth-eco) as the netlist that
# equivalence proves the layout against, into build/signoff/eco-REV.
ECO_DESIGN_FILE := $(if $(filter final,$(REV)),design.eco.final.json,design.eco.json)
ECO_SIGNOFF_OUT ?= build/signoff/eco-$(REV)

eco-signoff-run: $(ECO_CREDIT_BUILD)/6_final.gds
	signoff run signoff/pbr_decoder_eco.toml -D revision=$(REV) -D design_file=$(ECO_DESIGN_FILE) \
	    --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# The project's own scripts on the ECO, as on the released block: scan shift on the routed
# netlist, reset simulation of the patched RTL and of the routed netlist, reset paths,
# the floorplan checks on the final database, clock insertion at the port registers, the
# workload figures of sign-off's gate simulation (with those at a credit return delay of 4),
# and the die, pins and macros against the released revision. The scan chains and the
# scan exclusions are the released revision's, which the ECO does not change; the make
# below marks the ECO's own files old, so that none of the released flow's rules runs in
# the ECO folder.
ECO_OWN = $(MAKE) --no-print-directory REV=$(REV) BUILD=$(ECO_CREDIT_BUILD) \
    $(foreach file,6_final.odb 6_final.gds 6_final.v 5_eco.odb 5_eco.spef scan_chains.txt 1_synth.scan_exclude,-o $(ECO_CREDIT_BUILD)/$(file))

eco-own-checks: $(ECO_CREDIT_BUILD)/6_final.gds
	cp $(ECO_CREDIT_SOURCE)/scan_chains.txt $(ECO_CREDIT_SOURCE)/1_synth.scan_exclude $(ECO_CREDIT_BUILD)/
	status=0; \
	$(ECO_OWN) scan_shift || status=1; \
	DESIGN_FILE=$(ECO_DESIGN_FILE) RESET_SIM_BUILD=$(ECO_CREDIT_BUILD)/reset_sim $(ECO_OWN) reset-sim || status=1; \
	RESET_SIM_BUILD=$(ECO_CREDIT_BUILD)/reset_sim $(ECO_OWN) reset-sim NETLIST=$(ECO_CREDIT_BUILD)/6_final.v || status=1; \
	$(ECO_OWN) reset-paths NETLIST=$(ECO_CREDIT_BUILD)/6_final.v || status=1; \
	$(ECO_OWN) check-final || status=1; \
	$(ECO_OWN) port-clocks || status=1; \
	scripts/netlist_figures.sh $(ECO_SIGNOFF_OUT) eco || status=1; \
	ODB=$(ECO_CREDIT_BUILD)/6_final.odb OUT=$(ECO_CREDIT_BUILD)/coordinates.txt \
	    $(OPENROAD) -no_init -exit scripts/write_coordinates.tcl || status=1; \
	test -s $(ECO_CREDIT_SOURCE)/coordinates.txt || { echo "FAIL no $(ECO_CREDIT_SOURCE)/coordinates.txt"; status=1; }; \
	scripts/compare_coordinates.sh $(ECO_CREDIT_SOURCE)/coordinates.txt $(ECO_CREDIT_BUILD)/coordinates.txt || status=1; \
	exit $$status

# The ECO's workload figures must fail on a copy of the gate simulation's workload log in
# which the headers a cycle at a credit return delay of 4 read 1.90.
ECO_FIGURES_FAULT = $(ECO_CREDIT_BUILD)/figures_fault

eco-netlist-figures-fault:
	rm -rf $(ECO_FIGURES_FAULT) && mkdir -p $(ECO_FIGURES_FAULT)/gatesim/final
	ls $(ECO_SIGNOFF_OUT)/gatesim/final/run.test=*.log > /dev/null
	for log in $(ECO_SIGNOFF_OUT)/gatesim/final/run.test=*.log; do \
	    sed 's/^FIGURE headers_per_cycle_d4 .*/FIGURE headers_per_cycle_d4 1.90/' "$$log" \
	        > $(ECO_FIGURES_FAULT)/gatesim/final/$$(basename "$$log"); \
	done
	status=0; scripts/netlist_figures.sh $(ECO_FIGURES_FAULT) eco > $(ECO_FIGURES_FAULT).log || status=$$?; \
	cat $(ECO_FIGURES_FAULT).log; \
	test $$status -eq 1 && grep -q '^FAIL run.test=workload.*headers_per_cycle_d4 1.90' $(ECO_FIGURES_FAULT).log \
	    && ! grep -q '^FAIL .*headers_per_cycle ' $(ECO_FIGURES_FAULT).log
	@echo "eco-netlist-figures-fault: the figures fail on a workload log at 1.90 headers a cycle at d = 4, as they must"

# The sign-off of one ECO'd revision: signoff run, then the own scripts, which run even
# when signoff run fails.
eco-signoff-revision:
	status=0; \
	$(MAKE) eco-signoff-run || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

endif
