ROUTE_THREADS ?= 12
KLAYOUT_VERSION := $(PYTHON_EXE) -c "import klayout.db; print(klayout.db.__version__)"

.PHONY: scan_stitch cts global route eco eco_vt final scan_shift

scan_stitch: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
global: $(BUILD)/5_global.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
eco_vt: $(BUILD)/5_eco_vt.odb
final: $(BUILD)/6_final.gds

# SCAN STITCHING
SCAN_STITCH_INPUTS := $(BUILD)/3_place.odb $(BUILD)/1_synth.scan_exclude flow/scan_stitch.tcl flow/settings.tcl

$(BUILD)/3_scan.key: $(BUILD)/3_place.odb FORCE
	$(call key,$(SCAN_STITCH_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.key
	$(OPENROAD) -no_init -exit flow/scan_stitch.tcl > $(BUILD)/3_scan.log 2>&1

$(BUILD)/scan_chains.txt: $(BUILD)/3_scan.odb ;

# CLOCK TREE
# The tree and the setup repair run with the slow corner, the hold repair with the fast
# one, each in a session of its own, and a last session reads the result at the slow
# corner again.
CTS_INPUTS := $(BUILD)/3_scan.odb $(BUILD)/1_synth.sdc flow/cts.tcl flow/settings.tcl

$(BUILD)/4_cts_tree.key: $(BUILD)/3_scan.odb FORCE
	$(call key,$(CTS_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/4_cts_tree.odb: $(BUILD)/4_cts_tree.key
	STEP=tree $(OPENROAD) -no_init -exit flow/cts.tcl > $(BUILD)/4_cts_tree.log 2>&1

HOLD_INPUTS := $(BUILD)/4_cts_tree.odb $(BUILD)/1_synth.sdc flow/cts.tcl flow/settings.tcl

$(BUILD)/4_cts.key: $(BUILD)/4_cts_tree.odb FORCE
	$(call key,$(HOLD_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.key
	STEP=hold $(OPENROAD) -no_init -exit flow/cts.tcl > $(BUILD)/4_cts_hold.log 2>&1
	STEP=check $(OPENROAD) -no_init -exit flow/cts.tcl > $(BUILD)/4_cts_check.log 2>&1

# ROUTING
# Global routing stops the flow on overflow or on a setup miss beyond its limit. The
# detailed router's result depends on its thread count, which is therefore part of its key.
GLOBAL_ROUTE_INPUTS := $(BUILD)/4_cts.odb $(BUILD)/1_synth.sdc flow/route.tcl flow/settings.tcl

$(BUILD)/5_global.key: $(BUILD)/4_cts.odb FORCE
	$(call key,$(GLOBAL_ROUTE_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/5_global.odb: $(BUILD)/5_global.key
	STEP=global $(OPENROAD) -no_init -exit flow/route.tcl > $(BUILD)/5_global.log 2>&1

DETAILED_ROUTE_INPUTS := $(BUILD)/5_global.odb flow/route.tcl flow/settings.tcl

$(BUILD)/5_route.key: $(BUILD)/5_global.odb FORCE
	$(call key,$(DETAILED_ROUTE_INPUTS),$(OPENROAD_VERSION); echo threads $(ROUTE_THREADS))

$(BUILD)/5_route.odb: $(BUILD)/5_route.key
	STEP=detail ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/route.tcl > $(BUILD)/5_route.log 2>&1

# POST-ROUTE ECO
# Hold, setup, slew and capacitance are repaired on the extracted parasitics of the
# routed block, and the router then draws the changed nets again; a block with no miss
# goes on unchanged. Extraction and the reports before and after run with one corner a
# session, as sign-off does. Where the router stops at a pin without access (DRT-1231),
# the pin is listed and the detail step runs again, at most three times. The pins that
# the final revision's first round met in r13 and r14 (r11 also stopped once with
# DRT-1231, on a pin that its record does not name) are listed in
# flow/eco_access_final.txt and given to the first attempt of the first round when that
# round has nets to route, which saves one attempt (44 minutes in r14); a listed pin that
# is not in the database stops the stage (FLW 53). A round that changes nothing leaves
# the routed block as it is.
# A net that the slew repair splits keeps its old extracted load while hold is repaired,
# so a path that the split makes faster is not seen (final revision, r11: -27.8 ps at an
# SRAM input after the first round). While the extracted reports after a round still
# show a miss, another round starts from that round's routed and extracted block, up
# to ECO_ROUNDS in all; what is left after the last is sign-off's to report.
# The repair runs with both corners in one session, whose view can differ from the
# one-corner reports by a few ps: in r25 the final revision's reports read -1.1 ps of
# hold at the fast corner (scan_in[0] to a chain head) where the repair's view read
# +1.5 ps, and it passed the block on unchanged for two more rounds. The reports
# before each round therefore tell the repair (ECO_MISS=1) that a miss stands, and it
# then repairs to its margins even where its own view shows none. The fast and slow
# reports also list every endpoint whose hold lies below the repair's margin
# (5_eco_hold_CORNER.txt); each must gain that much in the repair's view, and where
# repair_timing gave less, a delay cell goes before its pin.
ECO = $(OPENROAD) -no_init -exit flow/eco.tcl
ECO_ROUNDS ?= 3
ECO_ACCESS := $(wildcard flow/eco_access_$(REV).txt)
ECO_INPUTS := $(BUILD)/5_route.odb $(BUILD)/1_synth.sdc flow/eco.tcl flow/settings.tcl scripts/eco_clean.sh $(ECO_ACCESS)

$(BUILD)/5_eco.key: $(BUILD)/5_route.odb FORCE
	$(call key,$(ECO_INPUTS),$(OPENROAD_VERSION); echo threads $(ROUTE_THREADS) rounds $(ECO_ROUNDS))

$(BUILD)/5_eco.odb: $(BUILD)/5_eco.key
	STEP=extract ODB=$(BUILD)/5_route.odb $(ECO) > $(BUILD)/5_eco_extract_route.log 2>&1
	STEP=report ODB=$(BUILD)/5_route.odb CORNER=slow $(ECO) > $(BUILD)/5_eco_before_slow.log 2>&1
	STEP=report ODB=$(BUILD)/5_route.odb CORNER=fast $(ECO) > $(BUILD)/5_eco_before_fast.log 2>&1
	rm -f $(BUILD)/5_eco_round*
	source=$(BUILD)/5_route.odb; \
	reports="$(BUILD)/5_eco_before_slow.log $(BUILD)/5_eco_before_fast.log"; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    suffix=$$( [ $$round -eq 1 ] || echo _round$$round ); \
	    miss=0; scripts/eco_clean.sh $$reports || miss=$$?; \
	    if [ $$miss -gt 1 ]; then exit 1; fi; \
	    ECO_MISS=$$miss STEP=repair ODB=$$source $(ECO) > $(BUILD)/5_eco_repair$$suffix.log 2>&1 || exit 1; \
	    rm -f $(BUILD)/5_eco_access.txt; \
	    if [ $$round -eq 1 ] && [ -n "$(ECO_ACCESS)" ]; then grep -v '^#' $(ECO_ACCESS) > $(BUILD)/5_eco_access.txt; fi; \
	    for attempt in 1 2 3 4; do \
	        log=$(BUILD)/5_eco_detail$${suffix}_$$attempt.log; \
	        if STEP=detail ROUTE_THREADS=$(ROUTE_THREADS) $(ECO) > $$log 2>&1; then break; fi; \
	        pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	        if [ -z "$$pin" ] || [ $$attempt -eq 4 ]; then echo "ECO detailed route failed, see $$log"; exit 1; fi; \
	        echo "$$pin" >> $(BUILD)/5_eco_access.txt; \
	    done; \
	    STEP=extract ODB=$(BUILD)/5_eco.odb $(ECO) > $(BUILD)/5_eco_extract$$suffix.log 2>&1 || exit 1; \
	    STEP=report ODB=$(BUILD)/5_eco.odb CORNER=slow $(ECO) > $(BUILD)/5_eco_after_slow$$suffix.log 2>&1 || exit 1; \
	    STEP=report ODB=$(BUILD)/5_eco.odb CORNER=fast $(ECO) > $(BUILD)/5_eco_after_fast$$suffix.log 2>&1 || exit 1; \
	    reports="$(BUILD)/5_eco_after_slow$$suffix.log $(BUILD)/5_eco_after_fast$$suffix.log"; \
	    clean=0; scripts/eco_clean.sh $$reports || clean=$$?; \
	    if [ $$clean -eq 0 ]; then break; elif [ $$clean -ne 1 ]; then exit 1; fi; \
	    cp $(BUILD)/5_eco.odb $(BUILD)/5_eco_round$$round.odb; \
	    cp $(BUILD)/5_eco.spef $(BUILD)/5_eco_round$$round.spef; \
	    source=$(BUILD)/5_eco_round$$round.odb; \
	done

# THRESHOLD SWAPS ON THE ROUTED BLOCK
# Setup left after the ECO rounds is mended by threshold swaps alone, timed on the
# extraction of the ECO's database, which the swaps keep valid. Hold at the fast corner
# must stay met; setup is reported, and sign-off judges it.
ECO_VT_INPUTS := $(BUILD)/5_eco.odb $(BUILD)/5_eco.spef flow/eco_vt.tcl flow/settings.tcl

$(BUILD)/5_eco_vt.key: $(BUILD)/5_eco.odb FORCE
	$(call key,$(ECO_VT_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/5_eco_vt.odb: $(BUILD)/5_eco_vt.key
	STEP=swap $(OPENROAD) -no_init -exit flow/eco_vt.tcl > $(BUILD)/5_eco_vt.log 2>&1
	STEP=check CORNER=fast $(OPENROAD) -no_init -exit flow/eco_vt.tcl > $(BUILD)/5_eco_vt_fast.log 2>&1
	STEP=check CORNER=slow $(OPENROAD) -no_init -exit flow/eco_vt.tcl > $(BUILD)/5_eco_vt_slow.log 2>&1 \
	    || grep -q 'FLW-0081' $(BUILD)/5_eco_vt_slow.log
	grep -h '^eco_vt:' $(BUILD)/5_eco_vt.log $(BUILD)/5_eco_vt_fast.log $(BUILD)/5_eco_vt_slow.log
	cp $(BUILD)/5_eco_vt_swap.odb $@

# The hold check must fail on the swapped database when it asks for more hold than the
# block has (10 ps at the fast corner).
.PHONY: eco-vt-fault
eco-vt-fault: $(BUILD)/5_eco_vt.odb
	status=0; ECO_VT_HOLD_MARGIN=10 STEP=check CORNER=fast $(OPENROAD) -no_init -exit flow/eco_vt.tcl \
	    > $(BUILD)/5_eco_vt_fault.log 2>&1 || status=$$?; \
	grep '^eco_vt:\|FLW-0080' $(BUILD)/5_eco_vt_fault.log; \
	test $$status -ne 0 && grep -q 'FLW-0080' $(BUILD)/5_eco_vt_fault.log

# FINAL VIEWS
FINAL_INPUTS := $(BUILD)/5_eco_vt.odb flow/final.tcl flow/stream_gds.py flow/settings.tcl

$(BUILD)/6_final.key: $(BUILD)/5_eco_vt.odb FORCE
	$(call key,$(FINAL_INPUTS),$(OPENROAD_VERSION); $(KLAYOUT_VERSION))

$(BUILD)/6_final.gds: $(BUILD)/6_final.key
	$(OPENROAD) -no_init -exit flow/final.tcl > $(BUILD)/6_final.log 2>&1

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.png: $(BUILD)/6_final.gds ;

# SCAN SHIFT
scan_shift: $(BUILD)/6_final.v $(BUILD)/scan_chains.txt
	BUILD=$(BUILD) scripts/scan_shift_sim.sh $(BUILD)/6_final.v $(BUILD)/scan_chains.txt
