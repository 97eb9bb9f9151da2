SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

BUILD      := build
FLOW_BUILD := $(BUILD)/flow
RESULTS    := $(FLOW_BUILD)/results/asap7/gurkha_vqd/base
REPORTS    := $(FLOW_BUILD)/reports/asap7/gurkha_vqd/base
LOGS       := $(FLOW_BUILD)/logs/asap7/gurkha_vqd/base
STAMPS     := $(BUILD)/stamps

include tools/tools.mk

# SOURCES
# Synthesis reads the RTL that design.json lists; the macro models are for
# simulation only.
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))'),$(wildcard rtl/*.sv))

# A stage is redone when the content of its inputs changes: each stamp holds a
# hash of its inputs and is rewritten only when the hash moves.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; cat $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all ci signoff-ci synth floorplan place eqcheck early check-floorplan cts route final views clean
all: place eqcheck early check-floorplan final views

# SYNTHESIS
NETLIST := $(BUILD)/synth/gurkha_vqd.v
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc

$(STAMPS)/synth: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)
	rm -rf $(BUILD)/synth/stages
	$(call SYNTHESIZE,$@.tmp,$(BUILD)/synth/stages,constraints/flow.sdc,$(RTL_FILES)) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "FLOW-040|worst slack" $(BUILD)/synth/synth.log || true

synth: $(NETLIST)

# FLOORPLAN
FLOORPLAN_INPUTS = $(NETLIST) flow/config.mk flow/outline.tcl flow/pins.tcl \
    flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/post_pdn.tcl flow/reserve_m7.tcl

$(STAMPS)/floorplan: FORCE $(NETLIST)
	$(call stamp,$@,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
# Through global placement with the scan chains stitched, then detailed
# placement. The DEF and netlist go to the checks and to equivalence.
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/report_place.tcl flow/export.tcl

$(STAMPS)/place: FORCE $(RESULTS)/2_floorplan.odb
	$(call stamp,$@,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(LAYOUT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	    do-3_5_place_dp do-3_place do-3_place.sdc
	$(call LAYOUT_SCRIPT,flow/export.tcl,DATABASE=$(RESULTS)/3_place.odb PREFIX=$(RESULTS)/3_place) > $(LOGS)/3_6_export.log

place: $(RESULTS)/3_place.odb

# EQUIVALENCE
# The placed netlist, scan chains stitched and scan_en held low, against the
# RTL, with the scan outputs left out of both.
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(foreach macro,fakeregfile_128x64 fakeram7_256x32 fakeram7_128x64,$(LIB_DIR)/$(macro).lib)
SLOW_LIBS  := $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) $(MACRO_LIBS)
EQ_BUILD   := $(BUILD)/equivalence

eqcheck: $(EQ_BUILD)/passed

$(EQ_BUILD)/passed: $(RESULTS)/3_place.odb $(EQUIVALENCE_JOB)
	rm -rf $(EQ_BUILD) && mkdir -p $(EQ_BUILD)/in
	$(call REFERENCE,$(EQ_BUILD)/in/ref.v,$(RTL_FILES),$(addprefix --lib ,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS))) > $(EQ_BUILD)/ref.log 2>&1
	cp $(RESULTS)/3_place_functional.v $(EQ_BUILD)/in/placed.v
	cp -r $(BUILD)/synth/stages $(EQ_BUILD)/in/stages
	$(EQUIVALENCE_JOB) $(SLOW_LIBS) > $(EQ_BUILD)/job.yaml
	cd $$(realpath $(EQ_BUILD)) && { $(call PROVE,job.yaml) > run.log 2>&1 || { tail -20 run.log; exit 1; }; }
	tail -3 $(EQ_BUILD)/run.log
	touch $@

# SIGN-OFF
SIGNOFF = signoff run signoff/gurkha_vqd.toml -j $(THREADS)

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff-early

signoff-ci:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff-ci

# FLOORPLAN AND SCAN RULES
check-floorplan: $(RESULTS)/3_place.odb
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(RESULTS)/2_floorplan.odb CONFIG=flow/config.mk)
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(RESULTS)/3_place.odb CONFIG=flow/config.mk)
	$(call LAYOUT_SCRIPT,scripts/bump_sources.tcl,DATABASE=$(RESULTS)/2_floorplan.odb) | grep '^sources' > $(BUILD)/bump_sources.toml
	@grep '^sources' signoff/gurkha_vqd.toml | diff -q - $(BUILD)/bump_sources.toml > /dev/null \
	    || { echo "FAIL the power sources in signoff/gurkha_vqd.toml are not those of this floorplan ($(BUILD)/bump_sources.toml)"; exit 1; }
	@echo "PASS power sources match the floorplan's bumps"

# CLOCK TREE
# The tree, with the macros' clock pins moved onto their units' register
# trees, then the port budgets read again and setup and hold repaired.
CTS_INPUTS = $(RESULTS)/3_place.odb flow/pre_cts.tcl flow/post_cts.tcl

$(STAMPS)/cts: FORCE $(RESULTS)/3_place.odb
	$(call stamp,$@,$(CTS_INPUTS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(LAYOUT) do-4_1_cts do-4_cts

cts: $(RESULTS)/4_cts.odb

# ROUTING
$(STAMPS)/route: FORCE $(RESULTS)/4_cts.odb
	$(call stamp,$@,$(RESULTS)/4_cts.odb)

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(LAYOUT) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# FINAL LAYOUT
# The final report writes the DEF, netlist and SPEF; the GDS is merged from
# the DEF with the cells' layouts.
$(STAMPS)/final: FORCE $(RESULTS)/5_route.odb
	$(call stamp,$@,$(RESULTS)/5_route.odb flow/pre_final.tcl)

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

final: $(RESULTS)/6_final.gds

# VIEWS
# Hand-off views from the final layout: the LEF abstract, Liberty at the slow
# and fast corners, netlist, SPEF and SDC, with the GDS beside them.
VIEWS := $(BUILD)/views

$(VIEWS)/gurkha_vqd.lef: $(RESULTS)/6_final.gds flow/views.tcl constraints/views.sdc
	$(call LAYOUT_SCRIPT,flow/views.tcl,CORNER=slow RESULTS=$(RESULTS) VIEWS=$(VIEWS)) > $(LOGS)/7_views_slow.log
	$(call LAYOUT_SCRIPT,flow/views.tcl,CORNER=fast RESULTS=$(RESULTS) VIEWS=$(VIEWS)) > $(LOGS)/7_views_fast.log
	cp $(RESULTS)/6_final.gds $(VIEWS)/gurkha_vqd.gds

# The picture of the placed floorplan, drawn by OpenROAD itself.
$(VIEWS)/gurkha_vqd.png: $(RESULTS)/3_place.odb scripts/layout_picture.tcl
	@mkdir -p $(VIEWS)
	DEF=$(RESULTS)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(LOGS)/7_picture.log 2>&1

views: $(VIEWS)/gurkha_vqd.lef $(VIEWS)/gurkha_vqd.png

# MODEL

# SIMULATION

# CI
# Each step runs even when an earlier one fails, and the tally ends the log.
CI_STEPS = signoff-ci place eqcheck early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/synth $(FLOW_BUILD) $(STAMPS) $(EQ_BUILD) $(BUILD)/signoff-early $(VIEWS)
