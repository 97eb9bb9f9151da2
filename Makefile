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
# hash of its inputs and is rewritten only when the hash moves. The new hash
# goes to a file named after the shell's process, so that make runs side by
# side never read each other's half-written hash.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; cat $(2); } | sha256sum > $(1).$$$$; \
	if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all ci signoff signoff-ci synth floorplan place equivalence early check-floorplan cts route final views clean
all: place equivalence early check-floorplan final eco eco-equivalence gates gates-equivalence gates-early \
    gates-check-floorplan grade grade-equivalence grade-early grade-check-floorplan spare spare-equivalence spare-early \
    spare-check-floorplan spare-grade spare-grade-equivalence spare-grade-check-floorplan eco2 eco2-grade \
    eco2-equivalence eco2-grade-equivalence views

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
	$(call SYNTH_SUMMARY,$(BUILD)/synth/synth.log)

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
EQUIVALENCE_BUILD := $(BUILD)/equivalence

# $(call prove_equal,folder,RTL files,netlist,synthesis stages): the netlist
# against the RTL, each in the folder's in/, run where the folder really is
define prove_equal
rm -rf $(1) && mkdir -p $(1)/in
$(call REFERENCE,$(1)/in/ref.v,$(2),$(addprefix --lib ,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS))) > $(1)/ref.log 2>&1
cp $(3) $(1)/in/placed.v
cp -r $(4) $(1)/in/stages
$(EQUIVALENCE_JOB) $(SLOW_LIBS) > $(1)/job.yaml
cd $$(realpath $(1)) && { $(call PROVE,job.yaml) > run.log 2>&1 || { tail -20 run.log; exit 1; }; }
tail -3 $(1)/run.log
touch $@
endef

equivalence: $(EQUIVALENCE_BUILD)/passed

$(EQUIVALENCE_BUILD)/passed: $(RESULTS)/3_place.odb $(EQUIVALENCE_JOB)
	$(call prove_equal,$(EQUIVALENCE_BUILD),$(RTL_FILES),$(RESULTS)/3_place_functional.v,$(BUILD)/synth/stages)

# SIGN-OFF
# SIGNOFF_OPTIONS=--release runs the release bars, and --record writes the
# run's figures to runs/signoff.csv.
SIGNOFF_OPTIONS ?=
SIGNOFF         = signoff run signoff/gurkha_vqd.toml -j $(THREADS)
SIGNOFF_PRODUCT = signoff run $(PRODUCT_CONFIG) -j $(THREADS)

early: $(RESULTS)/3_place.odb
	$(SIGNOFF) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff-early

signoff-ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci

# The whole sign-off of release 3.2: each part's metal-only layout on its
# release 3.1 layout, its views, its sign-off and the project's own checks
# on it, then the views' and masks' comparisons with release 3.1.
.PHONY: signoff-3.1 signoff-eco2 signoff-1100-eco2
signoff: signoff-eco2 signoff-1100-eco2
	$(MAKE) --no-print-directory views check-masks eco2-timing eco2-equivalence eco2-grade-equivalence

signoff-eco2: eco2 eco2-synth
	$(MAKE) --no-print-directory part-views PART=1000-eco2
	signoff run signoff/gurkha_vqd-eco2.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) --no-print-directory -k checks check-spares PART=1000-eco2

signoff-1100-eco2: eco2-grade eco2-grade-synth
	$(MAKE) --no-print-directory part-views PART=1100-eco2
	signoff run signoff/gurkha_vqd-1100-eco2.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) --no-print-directory -k checks check-spares PART=1100-eco2

# Release 3.1's sign-off: each part is frozen against its release 3.0
# layout, which is built first.
.PHONY: signoff-2.0 signoff-1100 signoff-spare signoff-1100-spare
signoff-3.1: signoff-spare signoff-1100-spare

signoff-spare: gates spare
	$(MAKE) --no-print-directory part-views PART=1000-spare
	signoff run signoff/gurkha_vqd-spare.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) --no-print-directory -k checks check-spares spares-picture PART=1000-spare

signoff-1100-spare: grade spare-grade
	$(MAKE) --no-print-directory part-views PART=1100-spare
	signoff run signoff/gurkha_vqd-1100-spare.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) --no-print-directory -k checks check-spares spares-picture PART=1100-spare

# Release 3.0's parts. The 1.0 GHz part is release 2.0, whose frozen start
# is release 1.1's final layout; the grade's frozen start is release 2.0's
# final layout.

signoff-2.0: eco gates
	$(MAKE) --no-print-directory part-views PART=1000
	signoff run signoff/gurkha_vqd-gates.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) --no-print-directory checks PART=1000

signoff-1100: gates grade
	$(MAKE) --no-print-directory part-views PART=1100
	signoff run signoff/gurkha_vqd-1100.toml -j $(THREADS) $(SIGNOFF_OPTIONS)
	$(MAKE) --no-print-directory checks PART=1100

# Release 1.1's own sign-off, release 1.0 with ECO 1 applied, as make
# rebuilds it.
.PHONY: signoff-1.1
signoff-1.1: final eco eco-synth eco-slack
	signoff run signoff/gurkha_vqd-eco1.toml -j $(THREADS) $(SIGNOFF_OPTIONS)

# Release 1.0's own sign-off, on its layout as make rebuilds it.
.PHONY: signoff-1.0
signoff-1.0: final
	$(SIGNOFF) $(SIGNOFF_OPTIONS)

# ECO 1's and release 2.0's RTL, bench, mutants and coverage on their
# patched copies.
.PHONY: signoff-eco-ci signoff-gates-ci signoff-eco2-ci
signoff-eco-ci: eco-sources
	signoff run signoff/gurkha_vqd-eco1.toml -j $(THREADS) --only design,bench,mutants,coverage --out $(BUILD)/signoff-eco-ci

signoff-gates-ci: gates-sources
	signoff run signoff/gurkha_vqd-gates.toml -j $(THREADS) --only design,bench,mutants,coverage --out $(BUILD)/signoff-gates-ci

signoff-eco2-ci: eco2-sources
	signoff run signoff/gurkha_vqd-eco2.toml -j $(THREADS) --only design,bench,mutants,coverage --out $(BUILD)/signoff-eco2-ci

# FLOORPLAN AND SCAN RULES
check-floorplan: $(RESULTS)/3_place.odb
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(RESULTS)/2_floorplan.odb CONFIG=flow/config.mk)
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(RESULTS)/3_place.odb CONFIG=flow/config.mk)
	$(call LAYOUT_SCRIPT,scripts/bump_sources.tcl,DATABASE=$(RESULTS)/2_floorplan.odb) | grep '^sources' > $(BUILD)/bump_sources.toml
	@grep '^sources' signoff/gurkha_vqd.shared.toml | diff -q - $(BUILD)/bump_sources.toml > /dev/null \
	    || { echo "FAIL the power sources in signoff/gurkha_vqd.shared.toml are not those of this floorplan ($(BUILD)/bump_sources.toml)"; exit 1; }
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

# ECO 1: MACRO ENABLES HELD LOW IN SCAN SHIFT
# Release 1.0 is built above exactly as it was released. The ECO's RTL and
# bench are patched copies in build/eco/src, the patched RTL is synthesized
# into the ECO's reference netlist, and its layout is the flow variant eco1,
# a scripted stage on release 1.0's routed database.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_DESIGN  := $(ECO)/design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(STAMPS)/eco-sources: FORCE
	$(call stamp,$@,$(ECO_PATCHES) design.json $(RTL_FILES) $(shell find tb -type f | sort) scripts/eco_design.py)

$(ECO_DESIGN): $(STAMPS)/eco-sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_design.py $(ECO_SRC) > $@

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_DESIGN)

ECO_NETLIST := $(ECO)/synth/gurkha_vqd.v

$(STAMPS)/eco-synth: FORCE $(ECO_DESIGN)
	$(call stamp,$@,$(ECO_RTL) tools/synth.tcl constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc)

$(ECO_NETLIST): $(STAMPS)/eco-synth
	@mkdir -p $(@D)
	rm -rf $(ECO)/synth/stages
	$(call SYNTHESIZE,$@.tmp,$(ECO)/synth/stages,constraints/flow.sdc,$(ECO_RTL)) > $(ECO)/synth/synth.log 2>&1 || { tail -20 $(ECO)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	$(call SYNTH_SUMMARY,$(ECO)/synth/synth.log)

eco-synth: $(ECO_NETLIST)

# ECO LAYOUT
# The stage gates the 14 macro enable pins beside the macros, on a copy of
# release 1.0's final database, and reroutes only the nets that changed. The
# flow's final report and GDS merge then run on the variant.
ECO_RESULTS := $(FLOW_BUILD)/results/asap7/gurkha_vqd/eco1
ECO_LOGS    := $(FLOW_BUILD)/logs/asap7/gurkha_vqd/eco1
ECO_REPORTS := $(FLOW_BUILD)/reports/asap7/gurkha_vqd/eco1

$(STAMPS)/eco-layout: FORCE $(RESULTS)/6_final.gds
	$(call stamp,$@,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(wildcard flow/eco_*.tcl))

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco-layout
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(call LAYOUT_SCRIPT,flow/eco_scan_enable.tcl,BASE=$(RESULTS) RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS)) \
	    > $(ECO_LOGS)/6_0_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep '^eco' $(ECO_LOGS)/6_0_eco.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(LAYOUT) FLOW_VARIANT=eco1 do-6_report do-gds
	@cells=$$(grep -cE '^ *(AND2x2|INVx1)_ASAP7_75t_R eco_scan_(gate|inv)_' $(ECO_RESULTS)/6_final.v); \
	    test $$cells -eq 26 || { echo "FAIL $(ECO_RESULTS)/6_final.v holds $$cells of the 26 ECO cells"; exit 1; }
	@test -s $@ || { echo "FAIL no $@"; exit 1; }

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# ECO SLACK
# The 14 macro enable pins of release 1.0 and of the ECO, each mode at SS and
# FF in a session of its own, with the final report's parasitics. The flow's
# own mode leaves scan_en free, so it times the paths from scan_en.
ECO_SLACK_SESSIONS := func_SS func_FF shift_SS shift_FF bist_SS bist_FF flow_SS flow_FF

# $(call eco_slack,layout,output,more variables), with mode and corner from the shell
eco_slack = $(call LAYOUT_SCRIPT,flow/eco_scan_enable_slack.tcl,MODE=$$mode CORNER=$$corner LAYOUT=$(1) OUTPUT=$(2) $(3))

.PHONY: eco-slack
eco-slack: $(ECO_RESULTS)/6_final.gds
	@for session in $(ECO_SLACK_SESSIONS); do \
	    mode=$${session%_*}; corner=$${session#*_}; \
	    base=$(ECO_REPORTS)/slack_base_$$session; eco=$(ECO_REPORTS)/slack_eco1_$$session; \
	    $(call eco_slack,$(RESULTS),$$base.tsv) > $$base.log 2>&1 || { tail -5 $$base.log; exit 1; }; \
	    $(call eco_slack,$(ECO_RESULTS),$$eco.tsv,BASELINE=$$base.tsv) > $$eco.log 2>&1 || { tail -5 $$eco.log; exit 1; }; \
	    sed -n '/^slack at/,$$p' $$eco.log; \
	done

# ECO EQUIVALENCE
# The ECO's final netlist, scan outputs off and scan_en held low, against the
# patched RTL, as for the placed netlist above. The hints are those of the
# synthesis that release 1.0's netlist came from.
ECO_EQUIVALENCE := $(ECO)/equivalence

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQUIVALENCE)/passed

$(ECO_EQUIVALENCE)/passed: $(ECO_RESULTS)/6_final.gds $(ECO_DESIGN) $(NETLIST) $(EQUIVALENCE_JOB)
	rm -rf $(ECO_EQUIVALENCE) && mkdir -p $(ECO_EQUIVALENCE)/in
	$(call REFERENCE,$(ECO_EQUIVALENCE)/in/ref.v,$(ECO_RTL),$(addprefix --lib ,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS))) > $(ECO_EQUIVALENCE)/ref.log 2>&1
	$(call LAYOUT_SCRIPT,flow/export.tcl,DATABASE=$(ECO_RESULTS)/6_final.odb PREFIX=$(ECO_EQUIVALENCE)/final) > $(ECO_EQUIVALENCE)/export.log 2>&1
	cp $(ECO_EQUIVALENCE)/final_functional.v $(ECO_EQUIVALENCE)/in/placed.v
	cp -r $(BUILD)/synth/stages $(ECO_EQUIVALENCE)/in/stages
	$(EQUIVALENCE_JOB) $(SLOW_LIBS) > $(ECO_EQUIVALENCE)/job.yaml
	cd $$(realpath $(ECO_EQUIVALENCE)) && { $(call PROVE,job.yaml) > run.log 2>&1 || { tail -20 run.log; exit 1; }; }
	tail -3 $(ECO_EQUIVALENCE)/run.log
	touch $@

# $(call variant_stages,name,results,layout command variable,logs,more place inputs,
# tree inputs,more route inputs): the stages of a flow variant from placement to
# the GDS merge, each redone when its inputs' content changes
define variant_stages
$$(STAMPS)/$(1)-place: FORCE $(2)/2_floorplan.odb
	$$(call stamp,$$@,$(2)/2_floorplan.odb $$(filter-out $$(RESULTS)/2_floorplan.odb,$$(PLACE_INPUTS))$(5))

$(2)/3_place.odb: $$(STAMPS)/$(1)-place
	$$($(3)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	    do-3_5_place_dp do-3_place do-3_place.sdc
	$$(call LAYOUT_SCRIPT,flow/export.tcl,DATABASE=$$@ PREFIX=$(2)/3_place) > $(4)/3_6_export.log

$(1)-place: $(2)/3_place.odb

$$(STAMPS)/$(1)-cts: FORCE $(2)/3_place.odb
	$$(call stamp,$$@,$(2)/3_place.odb $(6))

$(2)/4_cts.odb: $$(STAMPS)/$(1)-cts
	$$($(3)) do-4_1_cts do-4_cts

$(1)-cts: $(2)/4_cts.odb

$$(STAMPS)/$(1)-route: FORCE $(2)/4_cts.odb
	$$(call stamp,$$@,$(2)/4_cts.odb$(7))

$(2)/5_route.odb: $$(STAMPS)/$(1)-route
	$$($(3)) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(1)-route: $(2)/5_route.odb

$$(STAMPS)/$(1)-final: FORCE $(2)/5_route.odb
	$$(call stamp,$$@,$(2)/5_route.odb flow/pre_final.tcl)

$(2)/6_final.gds: $$(STAMPS)/$(1)-final
	$$($(3)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(1): $(2)/6_final.gds
endef

# RELEASE 2.0: MACRO CLOCK GATES
# A gate in front of each macro clock pin. Its RTL and bench are copies of
# release 1.0's with ECO 1's patches and then the gate patches applied, in
# build/gates/src. The patched RTL is synthesized and laid out again as the
# flow variant gates, with release 1.0's floorplan, pin, macro and grid
# scripts unchanged and clock-tree hooks of its own.
GATES         := $(BUILD)/gates
GATES_SRC     := $(GATES)/src
GATES_DESIGN  := $(GATES)/design.json
GATES_PATCHES := $(ECO_PATCHES) eco/macro_gates_rtl.patch eco/macro_gates_bench.patch
GATES_RTL     := $(addprefix $(GATES_SRC)/,$(RTL_FILES))
GATES_NETLIST := $(GATES)/synth/gurkha_vqd.v
GATES_RESULTS := $(FLOW_BUILD)/results/asap7/gurkha_vqd/gates
GATES_LOGS    := $(FLOW_BUILD)/logs/asap7/gurkha_vqd/gates
GATES_REPORTS := $(FLOW_BUILD)/reports/asap7/gurkha_vqd/gates
LAYOUT_GATES   = $(LAYOUT) DESIGN_CONFIG=$(CURDIR)/flow/gates.mk FLOW_VARIANT=gates

.PHONY: gates-sources gates-synth gates-floorplan gates-place gates-cts gates-route gates gates-equivalence gates-early \
    gates-check-floorplan

$(STAMPS)/gates-sources: FORCE
	$(call stamp,$@,$(GATES_PATCHES) design.json $(RTL_FILES) $(shell find tb -type f | sort) scripts/eco_design.py)

$(GATES_DESIGN): $(STAMPS)/gates-sources
	rm -rf $(GATES_SRC) && mkdir -p $(GATES_SRC)
	cp -r rtl tb design.json $(GATES_SRC)/
	for patch in $(GATES_PATCHES); do patch -p1 -s -d $(GATES_SRC) < $$patch; done
	python3 scripts/eco_design.py $(GATES_SRC) > $@

gates-sources: $(GATES_DESIGN)

$(STAMPS)/gates-synth: FORCE $(GATES_DESIGN)
	$(call stamp,$@,$(GATES_RTL) tools/synth.tcl constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc)

$(GATES_NETLIST): $(STAMPS)/gates-synth
	@mkdir -p $(@D)
	rm -rf $(GATES)/synth/stages
	$(call SYNTHESIZE,$@.tmp,$(GATES)/synth/stages,constraints/flow.sdc,$(GATES_RTL)) > $(GATES)/synth/synth.log 2>&1 || { tail -20 $(GATES)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	$(call SYNTH_SUMMARY,$(GATES)/synth/synth.log)

gates-synth: $(GATES_NETLIST)

# The variant's stages are those of release 1.0 above, each redone when its
# inputs' content changes.
$(STAMPS)/gates-floorplan: FORCE $(GATES_NETLIST)
	$(call stamp,$@,$(GATES_NETLIST) flow/gates.mk $(filter-out $(NETLIST),$(FLOORPLAN_INPUTS)))

$(GATES_RESULTS)/2_floorplan.odb: $(STAMPS)/gates-floorplan
	@mkdir -p $(GATES_RESULTS)
	cp $(GATES_NETLIST) $(GATES_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(GATES_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_GATES) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

gates-floorplan: $(GATES_RESULTS)/2_floorplan.odb

$(eval $(call variant_stages,gates,$(GATES_RESULTS),LAYOUT_GATES,$(GATES_LOGS),,flow/pre_cts_gates.tcl flow/post_cts_gates.tcl,))

# The placed netlist of the variant against the patched RTL, as for release
# 1.0 above, and the early sign-off and floorplan rules on its placement.
GATES_EQUIVALENCE := $(GATES)/equivalence

gates-equivalence: $(GATES_EQUIVALENCE)/passed

$(GATES_EQUIVALENCE)/passed: $(GATES_RESULTS)/3_place.odb $(EQUIVALENCE_JOB)
	$(call prove_equal,$(GATES_EQUIVALENCE),$(GATES_RTL),$(GATES_RESULTS)/3_place_functional.v,$(GATES)/synth/stages)

gates-early: $(GATES_RESULTS)/3_place.odb $(GATES_DESIGN)
	signoff run signoff/gurkha_vqd-gates.toml -j $(THREADS) --early $(GATES_RESULTS)/3_place.def --out $(BUILD)/signoff-gates-early

gates-check-floorplan: $(GATES_RESULTS)/3_place.odb
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(GATES_RESULTS)/2_floorplan.odb CONFIG=flow/config.mk)
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(GATES_RESULTS)/3_place.odb CONFIG=flow/config.mk)

# RELEASE 3.0: THE 1.1 GHZ SPEED GRADE
# Release 2.0's function laid out again for a 909 ps core clock, on release
# 2.0's floorplan, grid and macro placement. Its RTL and bench are release
# 2.0's patched copies with the grade's patches, if any, applied after them,
# in build/g1100/src, and its design.json runs the bench at the grade's
# period. The period reaches the constraints as CORE_PERIOD_PS, which
# flow/g1100.mk sets for every stage of the flow variant g1100.
GRADE         := $(BUILD)/g1100
GRADE_SRC     := $(GRADE)/src
GRADE_DESIGN  := $(GRADE)/design.json
GRADE_PATCHES := $(GATES_PATCHES)
GRADE_PERIOD  := $(shell sed -n 's/^export CORE_PERIOD_PS *= *//p' flow/g1100_period.mk)
GRADE_RTL     := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_NETLIST := $(GRADE)/synth/gurkha_vqd.v
GRADE_RESULTS := $(FLOW_BUILD)/results/asap7/gurkha_vqd/g1100
GRADE_LOGS    := $(FLOW_BUILD)/logs/asap7/gurkha_vqd/g1100
GRADE_REPORTS := $(FLOW_BUILD)/reports/asap7/gurkha_vqd/g1100
LAYOUT_GRADE   = $(LAYOUT) DESIGN_CONFIG=$(CURDIR)/flow/g1100.mk FLOW_VARIANT=g1100

.PHONY: grade-sources grade-synth grade-floorplan grade-place grade-cts grade-route grade grade-equivalence grade-early \
    grade-check-floorplan

$(STAMPS)/grade-sources: FORCE
	$(call stamp,$@,$(GRADE_PATCHES) design.json flow/g1100_period.mk $(RTL_FILES) $(shell find tb -type f | sort) scripts/eco_design.py)

$(GRADE_DESIGN): $(STAMPS)/grade-sources
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch; done
	python3 scripts/eco_design.py $(GRADE_SRC) --period-ps $(GRADE_PERIOD) > $@

grade-sources: $(GRADE_DESIGN)

$(STAMPS)/grade-synth: FORCE $(GRADE_DESIGN)
	$(call stamp,$@,$(GRADE_RTL) flow/g1100_period.mk tools/synth.tcl constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc)

$(GRADE_NETLIST): $(STAMPS)/grade-synth
	@mkdir -p $(@D)
	rm -rf $(GRADE)/synth/stages
	CORE_PERIOD_PS=$(GRADE_PERIOD) $(call SYNTHESIZE,$@.tmp,$(GRADE)/synth/stages,constraints/flow.sdc,$(GRADE_RTL)) \
	    > $(GRADE)/synth/synth.log 2>&1 || { tail -20 $(GRADE)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	$(call SYNTH_SUMMARY,$(GRADE)/synth/synth.log)

grade-synth: $(GRADE_NETLIST)

$(STAMPS)/grade-floorplan: FORCE $(GRADE_NETLIST)
	$(call stamp,$@,$(GRADE_NETLIST) flow/g1100_period.mk flow/gates.mk constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc $(filter-out $(NETLIST),$(FLOORPLAN_INPUTS)))

$(GRADE_RESULTS)/2_floorplan.odb: $(STAMPS)/grade-floorplan
	@mkdir -p $(GRADE_RESULTS)
	cp $(GRADE_NETLIST) $(GRADE_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(GRADE_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_GRADE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

grade-floorplan: $(GRADE_RESULTS)/2_floorplan.odb

$(eval $(call variant_stages,grade,$(GRADE_RESULTS),LAYOUT_GRADE,$(GRADE_LOGS), flow/g1100.mk flow/place_g1100.tcl flow/vt_assign.tcl,\
    flow/pre_cts_gates.tcl flow/post_cts_gates.tcl flow/post_cts_g1100.tcl flow/vt_assign.tcl flow/g1100.mk,\
    flow/pre_grt_g1100.tcl flow/vt_assign.tcl flow/g1100.mk))

# The grade's placed netlist against release 2.0's patched RTL, the floorplan
# rules on its placement, and the early sign-off of its constraints on the
# synthesized netlist, which CI runs.
GRADE_EQUIVALENCE := $(GRADE)/equivalence

grade-equivalence: $(GRADE_EQUIVALENCE)/passed

$(GRADE_EQUIVALENCE)/passed: $(GRADE_RESULTS)/3_place.odb $(EQUIVALENCE_JOB)
	$(call prove_equal,$(GRADE_EQUIVALENCE),$(GRADE_RTL),$(GRADE_RESULTS)/3_place_functional.v,$(GRADE)/synth/stages)

grade-early: $(GRADE_NETLIST) $(GRADE_DESIGN)
	signoff run signoff/gurkha_vqd-1100.toml -j $(THREADS) --early $(GRADE_NETLIST) --out $(BUILD)/signoff-1100-early

grade-check-floorplan: $(GRADE_RESULTS)/3_place.odb
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(GRADE_RESULTS)/2_floorplan.odb CONFIG=flow/config.mk)
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(GRADE_RESULTS)/3_place.odb CONFIG=flow/config.mk)

# RELEASE 3.1: SPARE CELLS
# Both parts of release 3.0 laid out again with clusters of spare cells, each
# on its own part's floorplan, which the variant takes as it stands: flow
# variant spare for the 1.0 GHz part (from release 2.0's netlist and hooks)
# and spare1100 for the grade (from g1100's). The grade's repairs may use no
# SLVT cell.
SPARE_RESULTS       := $(FLOW_BUILD)/results/asap7/gurkha_vqd/spare
SPARE_LOGS          := $(FLOW_BUILD)/logs/asap7/gurkha_vqd/spare
SPARE_GRADE_RESULTS := $(FLOW_BUILD)/results/asap7/gurkha_vqd/spare1100
SPARE_GRADE_LOGS    := $(FLOW_BUILD)/logs/asap7/gurkha_vqd/spare1100
LAYOUT_SPARE         = $(LAYOUT) DESIGN_CONFIG=$(CURDIR)/flow/spare.mk FLOW_VARIANT=spare
LAYOUT_SPARE_GRADE   = $(LAYOUT) DESIGN_CONFIG=$(CURDIR)/flow/spare_1100.mk FLOW_VARIANT=spare1100 \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE) *_SL"
SPARE_PLACE_INPUTS   = flow/spare_cells.mk flow/place_spares.tcl flow/spares.tcl

.PHONY: spare-floorplan spare-place spare-cts spare-route spare spare-equivalence spare-early spare-check-floorplan \
    spare-grade-floorplan spare-grade-place spare-grade-cts spare-grade-route spare-grade spare-grade-equivalence \
    spare-grade-early spare-grade-check-floorplan

# $(call take_floorplan,from,to): a part's floorplan, copied as the start of its spare variant
define take_floorplan
@mkdir -p $(2)
cp $(addprefix $(1)/,1_2_yosys.v 1_2_yosys.sdc 2_floorplan.sdc) $(2)/
cp $(1)/2_floorplan.odb $(2)/2_floorplan.odb
endef

$(STAMPS)/spare-floorplan: FORCE $(GATES_RESULTS)/2_floorplan.odb
	$(call stamp,$@,$(GATES_RESULTS)/2_floorplan.odb $(GATES_RESULTS)/2_floorplan.sdc)

$(SPARE_RESULTS)/2_floorplan.odb: $(STAMPS)/spare-floorplan
	$(call take_floorplan,$(GATES_RESULTS),$(SPARE_RESULTS))

spare-floorplan: $(SPARE_RESULTS)/2_floorplan.odb

$(eval $(call variant_stages,spare,$(SPARE_RESULTS),LAYOUT_SPARE,$(SPARE_LOGS), flow/spare.mk $(SPARE_PLACE_INPUTS),\
    flow/pre_cts_spare.tcl flow/pre_cts_gates.tcl flow/post_cts_gates.tcl flow/spare.mk,\
    flow/pre_grt_spare.tcl flow/root_gate_trim.tcl flow/macro_gate_trim.tcl flow/spare.mk))

$(STAMPS)/spare-grade-floorplan: FORCE $(GRADE_RESULTS)/2_floorplan.odb
	$(call stamp,$@,$(GRADE_RESULTS)/2_floorplan.odb $(GRADE_RESULTS)/2_floorplan.sdc)

$(SPARE_GRADE_RESULTS)/2_floorplan.odb: $(STAMPS)/spare-grade-floorplan
	$(call take_floorplan,$(GRADE_RESULTS),$(SPARE_GRADE_RESULTS))

spare-grade-floorplan: $(SPARE_GRADE_RESULTS)/2_floorplan.odb

$(eval $(call variant_stages,spare-grade,$(SPARE_GRADE_RESULTS),LAYOUT_SPARE_GRADE,$(SPARE_GRADE_LOGS),\
    flow/spare_1100.mk flow/g1100.mk flow/place_g1100.tcl flow/vt_assign.tcl $(SPARE_PLACE_INPUTS),\
    flow/pre_cts_spare.tcl flow/pre_cts_gates.tcl flow/post_cts_gates.tcl flow/post_cts_g1100.tcl flow/vt_assign.tcl \
    flow/spare_1100.mk flow/g1100.mk,\
    flow/pre_grt_spare_1100.tcl flow/pre_grt_g1100.tcl flow/pre_grt_spare.tcl flow/root_gate_trim.tcl \
    flow/macro_gate_trim.tcl flow/vt_assign.tcl \
    flow/spare_1100.mk flow/g1100.mk))

# Each placed netlist against its part's patched RTL, the floorplan rules on
# its placement, and the early sign-off of its placement, which CI runs for
# the 1.0 GHz part.
SPARE_EQUIVALENCE       := $(BUILD)/spare/equivalence
SPARE_GRADE_EQUIVALENCE := $(BUILD)/spare1100/equivalence

spare-equivalence: $(SPARE_EQUIVALENCE)/passed

$(SPARE_EQUIVALENCE)/passed: $(SPARE_RESULTS)/3_place.odb $(EQUIVALENCE_JOB)
	$(call prove_equal,$(SPARE_EQUIVALENCE),$(GATES_RTL),$(SPARE_RESULTS)/3_place_functional.v,$(GATES)/synth/stages)

spare-grade-equivalence: $(SPARE_GRADE_EQUIVALENCE)/passed

$(SPARE_GRADE_EQUIVALENCE)/passed: $(SPARE_GRADE_RESULTS)/3_place.odb $(EQUIVALENCE_JOB)
	$(call prove_equal,$(SPARE_GRADE_EQUIVALENCE),$(GRADE_RTL),$(SPARE_GRADE_RESULTS)/3_place_functional.v,$(GRADE)/synth/stages)

spare-early: $(SPARE_RESULTS)/3_place.odb $(GATES_DESIGN)
	signoff run signoff/gurkha_vqd-spare.toml -j $(THREADS) --early $(SPARE_RESULTS)/3_place.def --out $(BUILD)/signoff-spare-early

spare-grade-early: $(SPARE_GRADE_RESULTS)/3_place.odb $(GRADE_DESIGN)
	signoff run signoff/gurkha_vqd-1100-spare.toml -j $(THREADS) --early $(SPARE_GRADE_RESULTS)/3_place.def \
	    --out $(BUILD)/signoff-1100-spare-early

spare-check-floorplan: $(SPARE_RESULTS)/3_place.odb
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(SPARE_RESULTS)/2_floorplan.odb CONFIG=flow/config.mk)
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(SPARE_RESULTS)/3_place.odb CONFIG=flow/config.mk)

spare-grade-check-floorplan: $(SPARE_GRADE_RESULTS)/3_place.odb
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(SPARE_GRADE_RESULTS)/2_floorplan.odb CONFIG=flow/config.mk)
	$(call LAYOUT_SCRIPT,scripts/check_floorplan.tcl,DATABASE=$(SPARE_GRADE_RESULTS)/3_place.odb CONFIG=flow/config.mk)

# RELEASE 3.2: RESET HOLD
# Release 3.1's RTL and bench with the reset hold and the new ID revision
# patched in, one copy for each part: build/eco2/src at 1.0 GHz and
# build/eco2_1100/src at the grade's period. Synthesis of each copy is that
# part's reference netlist for the metal-only stage.
ECO2_PATCHES := $(GATES_PATCHES) eco/reset_hold_rtl.patch eco/reset_hold_bench.patch

# $(call eco2_copy,name,folder,eco_design.py options,synthesis environment)
define eco2_copy
$(1)_SRC     := $(2)/src
$(1)_DESIGN  := $(2)/design.json
$(1)_RTL     := $$(addprefix $(2)/src/,$$(RTL_FILES))
$(1)_NETLIST := $(2)/synth/gurkha_vqd.v

$$(STAMPS)/$(1)-sources: FORCE
	$$(call stamp,$$@,$$(ECO2_PATCHES) design.json flow/g1100_period.mk $$(RTL_FILES) $$(shell find tb -type f | sort) scripts/eco_design.py)

$(2)/design.json: $$(STAMPS)/$(1)-sources
	rm -rf $(2)/src && mkdir -p $(2)/src
	cp -r rtl tb design.json $(2)/src/
	for patch in $$(ECO2_PATCHES); do patch -p1 -s -d $(2)/src < $$$$patch; done
	python3 scripts/eco_design.py $(2)/src $(3) > $$@

$$(STAMPS)/$(1)-synth: FORCE $(2)/design.json
	$$(call stamp,$$@,$$($(1)_RTL) flow/g1100_period.mk tools/synth.tcl constraints/flow.sdc constraints/clocks.sdc constraints/ports.sdc)

$(2)/synth/gurkha_vqd.v: $$(STAMPS)/$(1)-synth
	@mkdir -p $$(@D)
	rm -rf $(2)/synth/stages
	$(4) $$(call SYNTHESIZE,$$@.tmp,$(2)/synth/stages,constraints/flow.sdc,$$($(1)_RTL)) > $(2)/synth/synth.log 2>&1 \
	    || { tail -20 $(2)/synth/synth.log; exit 1; }
	mv $$@.tmp $$@
	$$(call SYNTH_SUMMARY,$(2)/synth/synth.log)
endef

ECO2_BUILD       := $(BUILD)/eco2
ECO2_GRADE_BUILD := $(BUILD)/eco2_1100

$(eval $(call eco2_copy,ECO2,$(ECO2_BUILD),,))
$(eval $(call eco2_copy,ECO2_GRADE,$(ECO2_GRADE_BUILD),--period-ps $(GRADE_PERIOD),CORE_PERIOD_PS=$(GRADE_PERIOD)))

.PHONY: eco2-sources eco2-grade-sources eco2-synth eco2-grade-synth
eco2-sources: $(ECO2_DESIGN)
eco2-grade-sources: $(ECO2_GRADE_DESIGN)
eco2-synth: $(ECO2_NETLIST)
eco2-grade-synth: $(ECO2_GRADE_NETLIST)

# The metal-only stage on each part's release 3.1 routed database, as make
# rebuilds it: flow variant eco2 on spare, eco2_1100 on spare1100. The plan
# script finds the ID read's select net by its function in the base's
# netlist; the stage takes the spare cells by query, wires them and routes
# the changed nets alone. The flow's final report and GDS merge then run on
# the variant with the base's settings.
ECO2_RESULTS       := $(FLOW_BUILD)/results/asap7/gurkha_vqd/eco2
ECO2_LOGS          := $(FLOW_BUILD)/logs/asap7/gurkha_vqd/eco2
ECO2_REPORTS       := $(FLOW_BUILD)/reports/asap7/gurkha_vqd/eco2
ECO2_GRADE_RESULTS := $(FLOW_BUILD)/results/asap7/gurkha_vqd/eco2_1100
ECO2_GRADE_LOGS    := $(FLOW_BUILD)/logs/asap7/gurkha_vqd/eco2_1100
ECO2_GRADE_REPORTS := $(FLOW_BUILD)/reports/asap7/gurkha_vqd/eco2_1100
LAYOUT_ECO2         = $(LAYOUT) DESIGN_CONFIG=$(CURDIR)/flow/spare.mk FLOW_VARIANT=eco2
LAYOUT_ECO2_GRADE   = $(LAYOUT) DESIGN_CONFIG=$(CURDIR)/flow/spare_1100.mk FLOW_VARIANT=eco2_1100 \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE) *_SL"

# $(call eco2_layout,name,results,logs,reports,base results,layout command variable,environment)
define eco2_layout
$$(STAMPS)/$(1)-layout: FORCE $(5)/6_final.gds
	$$(call stamp,$$@,$(5)/6_final.odb $(5)/6_final.sdc $(5)/6_final.v flow/reset_hold_eco.tcl flow/corner_libraries.tcl \
	    scripts/eco2_plan.py)

$(2)/6_1_fill.odb: $$(STAMPS)/$(1)-layout
	@mkdir -p $(2) $(3) $(4)
	python3 scripts/eco2_plan.py $(5)/6_final.v $$(LIB_DIR) $(4)/eco2_plan.tcl > $(3)/6_0_eco_plan.log 2>&1 \
	    || { tail -5 $(3)/6_0_eco_plan.log; exit 1; }
	tail -1 $(3)/6_0_eco_plan.log
	$$(call LAYOUT_SCRIPT,flow/reset_hold_eco.tcl,BASE=$(5) RESULTS=$(2) REPORTS=$(4) PLAN=$(4)/eco2_plan.tcl $(7)) \
	    > $(3)/6_0_eco.log 2>&1 || { tail -20 $(3)/6_0_eco.log; exit 1; }
	grep '^plan\|^eco' $(3)/6_0_eco.log

$(2)/6_final.gds: $(2)/6_1_fill.odb
	$$($(6)) do-6_report do-gds
	@test -s $$@ || { echo "FAIL no $$@"; exit 1; }
endef

$(eval $(call eco2_layout,eco2,$(ECO2_RESULTS),$(ECO2_LOGS),$(ECO2_REPORTS),$(SPARE_RESULTS),LAYOUT_ECO2,))
ECO2_GRADE_ENV := CORE_PERIOD_PS=$(GRADE_PERIOD)
$(eval $(call eco2_layout,eco2-grade,$(ECO2_GRADE_RESULTS),$(ECO2_GRADE_LOGS),$(ECO2_GRADE_REPORTS),$(SPARE_GRADE_RESULTS),LAYOUT_ECO2_GRADE,$(ECO2_GRADE_ENV)))

.PHONY: eco2 eco2-grade
eco2: $(ECO2_RESULTS)/6_final.gds
eco2-grade: $(ECO2_GRADE_RESULTS)/6_final.gds

# NEW PATHS
# The change's new paths in func: setup at SS at the grade's 909 ps and at
# the part's own period, hold at FF, each a session, once on the edited
# database from placement estimates and once on the final layout.
# $(call reset_hold_timing,results,reports,label,corner,period,database,more variables)
reset_hold_timing = $(call LAYOUT_SCRIPT,flow/reset_hold_timing.tcl,CORNER=$(4) CORE_PERIOD_PS=$(5) DATABASE=$(6) \
    NETS=$(2)/6_eco_reset_hold_nets.txt OUTPUT=$(2)/new_paths_$(3)_$(4)_$(5).tsv $(7)) > $(2)/new_paths_$(3)_$(4)_$(5).log 2>&1 \
    || { tail -5 $(2)/new_paths_$(3)_$(4)_$(5).log; exit 1; }; grep '^reset hold timing' $(2)/new_paths_$(3)_$(4)_$(5).log

# $(call eco2_timing,results,reports,own period)
define eco2_timing
$(call reset_hold_timing,$(1),$(2),placed,SS,$(GRADE_PERIOD),$(1)/6_0_eco_edited.odb)
$(call reset_hold_timing,$(1),$(2),placed,SS,$(3),$(1)/6_0_eco_edited.odb)
$(call reset_hold_timing,$(1),$(2),placed,FF,$(3),$(1)/6_0_eco_edited.odb)
$(call reset_hold_timing,$(1),$(2),final,SS,$(GRADE_PERIOD),$(1)/6_final.odb,SPEF=$(1)/6_final.spef)
$(call reset_hold_timing,$(1),$(2),final,SS,$(3),$(1)/6_final.odb,SPEF=$(1)/6_final.spef)
$(call reset_hold_timing,$(1),$(2),final,FF,$(3),$(1)/6_final.odb,SPEF=$(1)/6_final.spef)
endef

.PHONY: eco2-timing
eco2-timing: $(ECO2_RESULTS)/6_final.gds $(ECO2_GRADE_RESULTS)/6_final.gds
	$(call eco2_timing,$(ECO2_RESULTS),$(ECO2_REPORTS),1000)
	$(call eco2_timing,$(ECO2_GRADE_RESULTS),$(ECO2_GRADE_REPORTS),$(GRADE_PERIOD))

# EQUIVALENCE
# Each part's final netlist, scan outputs off and scan_en held low, against
# the patched RTL. The hints are those of the patched RTL's own synthesis:
# with release 3.1's, whose claims about the old reset no longer hold, no
# relation between the registers was found.
# The hold flops are spare cells, named for their cluster, so the copy
# that the check reads gives each the name of the RTL register bit that
# the stage's map assigns to it; nothing else of the netlist changes.
# $(call eco2_equivalence,folder,results,patched RTL,synthesis stages,stage reports)
define eco2_equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(call REFERENCE,$(1)/in/ref.v,$(3),$(addprefix --lib ,$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS))) > $(1)/ref.log 2>&1
$(call LAYOUT_SCRIPT,flow/export.tcl,DATABASE=$(2)/6_final.odb PREFIX=$(1)/final) > $(1)/export.log 2>&1
cp $(1)/final_functional.v $(1)/in/placed.v
python3 scripts/eco2_names.py $(1)/in/placed.v $(5)/6_eco_reset_hold_flops.txt
cp -r $(4) $(1)/in/stages
$(EQUIVALENCE_JOB) $(SLOW_LIBS) > $(1)/job.yaml
cd $$(realpath $(1)) && { $(call PROVE,job.yaml) > run.log 2>&1 || { tail -20 run.log; exit 1; }; }
tail -3 $(1)/run.log
touch $(1)/passed
endef

ECO2_EQUIVALENCE       := $(ECO2_BUILD)/equivalence
ECO2_GRADE_EQUIVALENCE := $(ECO2_GRADE_BUILD)/equivalence

.PHONY: eco2-equivalence eco2-grade-equivalence
eco2-equivalence: $(ECO2_EQUIVALENCE)/passed
eco2-grade-equivalence: $(ECO2_GRADE_EQUIVALENCE)/passed

$(ECO2_EQUIVALENCE)/passed: $(ECO2_RESULTS)/6_final.gds $(ECO2_DESIGN) $(ECO2_NETLIST) $(EQUIVALENCE_JOB)
	$(call eco2_equivalence,$(ECO2_EQUIVALENCE),$(ECO2_RESULTS),$(ECO2_RTL),$(ECO2_BUILD)/synth/stages,$(ECO2_REPORTS))

$(ECO2_GRADE_EQUIVALENCE)/passed: $(ECO2_GRADE_RESULTS)/6_final.gds $(ECO2_GRADE_DESIGN) $(ECO2_GRADE_NETLIST) $(EQUIVALENCE_JOB)
	$(call eco2_equivalence,$(ECO2_GRADE_EQUIVALENCE),$(ECO2_GRADE_RESULTS),$(ECO2_GRADE_RTL),$(ECO2_GRADE_BUILD)/synth/stages,$(ECO2_GRADE_REPORTS))

# MASKS
# Each release 3.2 part's GDS against its release 3.1 GDS, layer by layer:
# only metal and via layers may differ. Release 3.0's 1.0 GHz GDS against
# release 3.1's, whose cells all moved, is the bad input.
MASKS := $(BUILD)/masks

.PHONY: check-masks check-masks-case
check-masks: $(ECO2_RESULTS)/6_final.gds $(ECO2_GRADE_RESULTS)/6_final.gds
	@mkdir -p $(MASKS)
	python3 scripts/compare_masks.py $(SPARE_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds > $(MASKS)/eco2.log 2>&1 \
	    || { tail -5 $(MASKS)/eco2.log; exit 1; }
	python3 scripts/compare_masks.py $(SPARE_GRADE_RESULTS)/6_final.gds $(ECO2_GRADE_RESULTS)/6_final.gds \
	    > $(MASKS)/eco2_1100.log 2>&1 || { tail -5 $(MASKS)/eco2_1100.log; exit 1; }
	grep -h '^masks\|^PASS masks' $(MASKS)/eco2.log $(MASKS)/eco2_1100.log

check-masks-case: $(GATES_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.gds
	@mkdir -p $(MASKS)
	@$(call expect_fail,python3 scripts/compare_masks.py $(GATES_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.gds,\
	    $(MASKS)/case_moved_cells.log,^FAIL masks)

# PRODUCT
# Release 3.0 has two parts: the 1.0 GHz part, which is release 2.0's gated
# layout, and the 1.1 GHz grade. The hand-off views, the whole sign-off and
# the own checks take the part that PART names, each in build folders of its
# own. The grade's scripts read the constraints at its period, and its
# simulations run at its period.
PART ?= 1000
ifeq ($(PART),1100)
PRODUCT        := $(GRADE_RESULTS)
PRODUCT_LOGS   := $(GRADE_LOGS)
PRODUCT_CONFIG := signoff/gurkha_vqd-1100.toml
PRODUCT_NAME   := gurkha_vqd-1100
PRODUCT_SRC    := $(GRADE_SRC)
PRODUCT_DESIGN := $(GRADE_DESIGN)
PART_DIR       := -1100
PART_ENV       := CORE_PERIOD_PS=$(GRADE_PERIOD)
PART_PLUSARGS  := +period_ns=$(shell python3 -c 'print($(GRADE_PERIOD) / 1000)')
else ifeq ($(PART),1000)
PRODUCT        := $(GATES_RESULTS)
PRODUCT_LOGS   := $(GATES_LOGS)
PRODUCT_CONFIG := signoff/gurkha_vqd-gates.toml
PRODUCT_NAME   := gurkha_vqd-gates
PRODUCT_SRC    := $(GATES_SRC)
PRODUCT_DESIGN := $(GATES_DESIGN)
PART_DIR       :=
PART_ENV       :=
PART_PLUSARGS  :=
else ifeq ($(PART),1000-spare)
PRODUCT        := $(SPARE_RESULTS)
PRODUCT_LOGS   := $(SPARE_LOGS)
PRODUCT_CONFIG := signoff/gurkha_vqd-spare.toml
PRODUCT_NAME   := gurkha_vqd-spare
PRODUCT_SRC    := $(GATES_SRC)
PRODUCT_DESIGN := $(GATES_DESIGN)
PART_DIR       := -spare
PART_ENV       :=
PART_PLUSARGS  :=
else ifeq ($(PART),1100-spare)
PRODUCT        := $(SPARE_GRADE_RESULTS)
PRODUCT_LOGS   := $(SPARE_GRADE_LOGS)
PRODUCT_CONFIG := signoff/gurkha_vqd-1100-spare.toml
PRODUCT_NAME   := gurkha_vqd-1100-spare
PRODUCT_SRC    := $(GRADE_SRC)
PRODUCT_DESIGN := $(GRADE_DESIGN)
PART_DIR       := -1100-spare
PART_ENV       := CORE_PERIOD_PS=$(GRADE_PERIOD)
PART_PLUSARGS  := +period_ns=$(shell python3 -c 'print($(GRADE_PERIOD) / 1000)')
else ifeq ($(PART),1000-eco2)
PRODUCT        := $(ECO2_RESULTS)
PRODUCT_LOGS   := $(ECO2_LOGS)
PRODUCT_CONFIG := signoff/gurkha_vqd-eco2.toml
PRODUCT_NAME   := gurkha_vqd-eco2
PRODUCT_SRC    := $(ECO2_SRC)
PRODUCT_DESIGN := $(ECO2_DESIGN)
PART_DIR       := -eco2
PART_PLACED    := $(SPARE_RESULTS)
PART_ENV       :=
PART_PLUSARGS  :=
else ifeq ($(PART),1100-eco2)
PRODUCT        := $(ECO2_GRADE_RESULTS)
PRODUCT_LOGS   := $(ECO2_GRADE_LOGS)
PRODUCT_CONFIG := signoff/gurkha_vqd-1100-eco2.toml
PRODUCT_NAME   := gurkha_vqd-1100-eco2
PRODUCT_SRC    := $(ECO2_GRADE_SRC)
PRODUCT_DESIGN := $(ECO2_GRADE_DESIGN)
PART_DIR       := -1100-eco2
PART_PLACED    := $(SPARE_GRADE_RESULTS)
PART_ENV       := CORE_PERIOD_PS=$(GRADE_PERIOD)
PART_PLUSARGS  := +period_ns=$(shell python3 -c 'print($(GRADE_PERIOD) / 1000)')
else
$(error PART is 1000, 1100, 1000-spare, 1100-spare, 1000-eco2 or 1100-eco2, not $(PART))
endif

# VIEWS
# Hand-off views from the final layout: the GDS, LEF abstract, netlist and
# SPEF, an SDC for each mode, and Liberty at SS and FF for func and shift,
# each mode and corner written in a session of its own. BIST has no Liberty
# of its own, because its arcs are exactly those of func.
VIEWS := $(BUILD)/views$(PART_DIR)
VIEW_SDC := $(foreach mode,func shift bist,constraints/views_$(mode).sdc) constraints/clocks.sdc constraints/ports.sdc

# $(call WRITE_VIEWS,mode,corner,liberty 1 or 0)
WRITE_VIEWS = $(call LAYOUT_SCRIPT,flow/views.tcl,MODE=$(1) CORNER=$(2) LIBERTY=$(3) RESULTS=$(PRODUCT) VIEWS=$(VIEWS) $(PART_ENV)) \
    > $(PRODUCT_LOGS)/7_views_$(1)_$(2).log

$(VIEWS)/gurkha_vqd.lef: $(PRODUCT)/6_final.gds flow/views.tcl $(VIEW_SDC)
	rm -f $(VIEWS)/gurkha_vqd*.lib $(VIEWS)/gurkha_vqd*.sdc
	$(call WRITE_VIEWS,func,SS,1)
	$(call WRITE_VIEWS,func,FF,1)
	$(call WRITE_VIEWS,shift,SS,1)
	$(call WRITE_VIEWS,shift,FF,1)
	$(call WRITE_VIEWS,bist,SS,0)
	cp $(PRODUCT)/6_final.gds $(VIEWS)/gurkha_vqd.gds

# The picture of the product's placed floorplan, drawn by OpenROAD itself.
# A metal-only part has the placement of its base.
PART_PLACED ?= $(PRODUCT)

$(VIEWS)/gurkha_vqd.png: $(PART_PLACED)/3_place.odb scripts/layout_picture.tcl
	@mkdir -p $(VIEWS)
	DEF=$(PART_PLACED)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(PRODUCT_LOGS)/7_picture.log 2>&1

# The ECO's picture: the macros, the 26 new cells and the 52 nets that reach
# them, with every other cell and wire left out.
$(VIEWS)/eco-1.png: $(ECO_RESULTS)/6_final.gds scripts/eco_picture.tcl
	@mkdir -p $(VIEWS)
	DEF=$(ECO_RESULTS)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/eco_picture.tcl > $(ECO_LOGS)/7_picture.log 2>&1

# Release 3.2's picture of the part: the macros, the spare cells that the
# reset hold and the ID revision use, and their nets.
$(VIEWS)/eco-2.png: $(PRODUCT)/6_final.gds scripts/eco_picture.tcl
	@mkdir -p $(VIEWS)
	DEF=$(PRODUCT)/6_final.def CELLS=$(subst results,reports,$(PRODUCT))/6_eco_reset_hold_cells.txt PICTURE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/eco_picture.tcl > $(PRODUCT_LOGS)/7_picture_eco2.log 2>&1

# Each release's part draws its own ECO: ECO 1 for release 3.0's parts,
# none for release 3.1's and the reset hold for release 3.2's.
PART_PICTURE := $(if $(findstring eco2,$(PART)),$(VIEWS)/eco-2.png,$(if $(findstring spare,$(PART)),,$(VIEWS)/eco-1.png))

.PHONY: part-views
part-views: $(VIEWS)/gurkha_vqd.lef $(VIEWS)/gurkha_vqd.png $(PART_PICTURE)

# Both parts' views of release 3.2, whose LEFs must equal release 3.1's byte
# for byte (a metal-only change keeps the abstract), and whose abstracts
# have the same pins and outline in both parts.
views:
	$(MAKE) --no-print-directory part-views PART=1000-spare
	$(MAKE) --no-print-directory part-views PART=1100-spare
	$(MAKE) --no-print-directory part-views PART=1000-eco2
	$(MAKE) --no-print-directory part-views PART=1100-eco2
	cmp $(BUILD)/views-spare/gurkha_vqd.lef $(BUILD)/views-eco2/gurkha_vqd.lef
	cmp $(BUILD)/views-1100-spare/gurkha_vqd.lef $(BUILD)/views-1100-eco2/gurkha_vqd.lef
	python3 scripts/lef_pins.py $(BUILD)/views-eco2/gurkha_vqd.lef $(BUILD)/views-1100-eco2/gurkha_vqd.lef
	@echo "PASS views: release 3.2's LEFs equal release 3.1's byte for byte"

# Release 3.0's and 3.1's views, as release 3.1 made them.
.PHONY: views-3.1
views-3.1:
	$(MAKE) --no-print-directory part-views PART=1000
	$(MAKE) --no-print-directory part-views PART=1100
	$(MAKE) --no-print-directory part-views PART=1000-spare
	$(MAKE) --no-print-directory part-views PART=1100-spare
	python3 scripts/lef_pins.py $(BUILD)/views/gurkha_vqd.lef $(BUILD)/views-1100/gurkha_vqd.lef
	python3 scripts/lef_pins.py $(BUILD)/views/gurkha_vqd.lef $(BUILD)/views-spare/gurkha_vqd.lef
	python3 scripts/lef_pins.py $(BUILD)/views-1100/gurkha_vqd.lef $(BUILD)/views-1100-spare/gurkha_vqd.lef

# The README's pictures are committed: the same views, 640 pixels wide, of
# the part that PART names (the grade's for doc/layout.png).
.PHONY: picture
picture: $(VIEWS)/gurkha_vqd.png $(PART_PICTURE)
	convert $(VIEWS)/gurkha_vqd.png -resize 640x -colors 64 doc/layout.png
	$(if $(PART_PICTURE),convert $(PART_PICTURE) -resize 640x -colors 64 doc/$(notdir $(PART_PICTURE)))

# VIEWS AGAINST A TOP
# A small top holds the block as its Liberty cell, with a register on every
# port bit and the top side of each path given the rest of the port's
# budget. It is timed in each mode at SS and FF from the views in
# $(VIEWS), one corner a session, BIST on the func views with its own SDC.
# The control port's address bits 1 and 0 are never read and have no arcs.
.PHONY: check-views
VIEWS_CHECK   := $(BUILD)/views-check$(PART_DIR)
UNREAD_INPUTS := s_axil_awaddr[0] s_axil_awaddr[1] s_axil_araddr[0] s_axil_araddr[1]

# $(call TIME_TOP,mode,corner,view,work folder)
TIME_TOP = $(call LAYOUT_SCRIPT,scripts/check_views/top_timing.tcl,MODE=$(1) CORNER=$(2) VIEW=$(3) \
    SDC=$(VIEWS)/gurkha_vqd_$(1).sdc NETLIST=$(VIEWS)/gurkha_vqd.v WORK_DIR=$(4) UNREAD='$(UNREAD_INPUTS)')

check-views:
	@mkdir -p $(VIEWS_CHECK)
	@failed=0; \
	for run in func:func shift:shift bist:func; do \
	    mode=$${run%%:*}; view=$${run#*:}; \
	    for corner in SS FF; do \
	        log=$(VIEWS_CHECK)/$${mode}_$$corner.log; \
	        $(call TIME_TOP,$$mode,$$corner,$(VIEWS)/gurkha_vqd_$${view}_$$corner.lib,$(VIEWS_CHECK)/$${mode}_$$corner) \
	            > $$log 2>&1 || failed=1; \
	        grep '^PASS views\|^FAIL views' $$log || { echo "FAIL views $$mode $$corner: no result, see $$log"; failed=1; }; \
	    done; \
	done; \
	test $$failed -eq 0

# MODEL
# The gather and control-crossing models, outside CI.
.PHONY: model
model:
	model/murphi/run.sh

# PROOF
# k-induction on control and the memory test with the datapath left free:
# no load is pending while the test holds the macros. The covers run with the
# interface's rules for cfg_phase and scan_en. The job reads release 3.2's
# RTL from the patched copy in build/eco2/src and names its files from
# formal/. Its bad inputs are the changed copies of vqd_ctrl.sv in
# build/formal/copies and release 3.1's vqd_clkrst.sv, which is rtl/'s.
.PHONY: prove prove-cases prove-mutant

SBY       ?= sby
PROOF     := $(BUILD)/formal
PROOF_RTL := $(ECO2_SRC)/rtl

# $(call proof_task,task): one task of the job in its own folder, log beside it
proof_task = (cd formal && $(SBY) -f -d $(CURDIR)/$(PROOF)/$(1) test_exclusion.sby $(1) > $(CURDIR)/$(PROOF)/$(1).log 2>&1)

prove: $(ECO2_DESIGN)
	@mkdir -p $(PROOF)
	$(call proof_task,prove) || { grep 'failed assertion\|DONE\|ERROR' $(PROOF)/prove.log; echo "FAIL proof: see $(PROOF)/prove"; exit 1; }
	$(call proof_task,cover) || { grep 'nreached\|DONE\|ERROR' $(PROOF)/cover.log; echo "FAIL proof covers: see $(PROOF)/cover"; exit 1; }
	grep -h 'successful proof\|Reached cover' $(PROOF)/prove.log $(PROOF)/cover.log | sed 's/.*##[ 0-9:]*//; s/.*summary: *//'
	@echo "PASS proof: no load pending while the memory test holds the macros, $$(grep -c 'Reached cover' $(PROOF)/cover.log) covers reached"

# A copy that accepts codebook loads during the test must give a
# counterexample to one of the two properties, and so must release 3.1's
# reset logic, which applies a core reset seen at one edge for one cycle.
# $(call proof_case,task,bad input): the task must end with such a counterexample
define proof_case
	@if $(call proof_task,$(1)); then echo "FAIL proof cases: $(2) passed, see $(PROOF)/$(1)"; exit 1; fi
	@grep -q 'DONE (FAIL, rc=2)' $(PROOF)/$(1).log || { tail -3 $(PROOF)/$(1).log; echo "FAIL proof cases: $(2) did not finish with a counterexample"; exit 1; }
	@grep -m1 'failed assertion vqd_test_exclusion.\(drain_ends_without_load\|no_load_while_test_owns\)' $(PROOF)/$(1).log | sed 's/.*summary: *//'
endef

prove-cases: $(ECO2_DESIGN)
	@mkdir -p $(PROOF)/copies/refuse
	sed 's/^\(  assign refuse_codebook = \)bist_busy | /\1/' $(PROOF_RTL)/vqd_ctrl.sv > $(PROOF)/copies/refuse/vqd_ctrl.sv
	@! cmp -s $(PROOF_RTL)/vqd_ctrl.sv $(PROOF)/copies/refuse/vqd_ctrl.sv || { echo "FAIL proof cases: the refuse edit no longer applies"; exit 1; }
	$(call proof_case,refuse,the refuse copy)
	@! cmp -s rtl/vqd_clkrst.sv $(PROOF_RTL)/vqd_clkrst.sv || { echo "FAIL proof cases: release 3.2's reset logic is release 3.1's"; exit 1; }
	$(call proof_case,nohold,release 3.1's reset logic)
	@echo "PASS proof cases: the refuse copy and release 3.1's reset logic each gave a counterexample"

# The surviving mutant of pipe_empty, held to the same two properties. It
# passes only if the proof shows the mutant harmless.
prove-mutant: $(ECO2_DESIGN)
	@mkdir -p $(PROOF)/copies/mutant
	sed "372s/~loading;/1'b1;/" $(PROOF_RTL)/vqd_ctrl.sv > $(PROOF)/copies/mutant/vqd_ctrl.sv
	@! cmp -s $(PROOF_RTL)/vqd_ctrl.sv $(PROOF)/copies/mutant/vqd_ctrl.sv || { echo "FAIL proof mutant: the mutant edit no longer applies"; exit 1; }
	@if $(call proof_task,mutant); then echo "PASS proof mutant: both properties hold with the mutant"; \
	else grep 'failed assertion\|DONE\|ERROR' $(PROOF)/mutant.log | sed 's/.*\] //'; echo "FAIL proof mutant: not shown harmless, see $(PROOF)/mutant"; exit 1; fi

# SIMULATION

# CI
# ci-sources first makes the patched copies and cell models that several
# lanes read. The lanes then run side by side, each its steps in order, and
# a lane is its thread count, a colon and its steps joined by commas. Each
# step's log is printed whole as it ends, with its time. Every step runs
# even when another fails, and the times, the total and the tally end the
# log.
#
# The product's lane gets six threads because its early sign-off is the
# longest step. With six it ran its nine timing sessions in two rounds and
# its three audits in two, against three rounds of each with three. The
# five lanes of release 3.1 hold 18 threads on the 15 cores, which a run
# with 15 left room for (load average 13 at most).
#
# Release 3.2's bench, its failing tests and its mutants take a sixth lane,
# which brings the total to 21 threads. Run outside CI with three threads,
# its steps took 541, 37 and 43 s, 10.4 minutes against the 10.5 that the
# product lane's placement and early sign-off took in CI of 0ee5a51.
CI_PRODUCT = 6:spare-place,spare-equivalence,spare-early,spare-check-floorplan
CI_LANES   = 3:signoff-ci 3:signoff-eco-ci,eco-before,gates-before 3:signoff-gates-ci $(CI_PRODUCT) \
    3:grade-early,prove,prove-cases 3:signoff-eco2-ci,eco2-before,eco2-mutants

.PHONY: ci-sources
ci-sources: eco-sources gates-sources grade-sources eco2-sources cell-models

ci:
	@MAKE='$(MAKE)' scripts/ci_lanes.sh $(BUILD)/ci 3:ci-sources $(CI_LANES)

clean:
	rm -rf $(BUILD)/synth $(FLOW_BUILD) $(STAMPS) $(EQUIVALENCE_BUILD) $(BUILD)/signoff-early $(VIEWS)

# OWN CHECKS
# The targets that sign-off does not measure. They judge the final layout
# where it exists and the placed one before it, and each prints a PASS or
# FAIL line with its figure. The simulations need SIMULATE and RANDOM_START
# from tools/tools.mk.
.PHONY: checks check-cg check-vt check-power power-estimate check-enables check-scan check-xprop check-abstract check-cases \
    check-bench-cases

CHECKS        := $(BUILD)/checks$(PART_DIR)
# They take the product's layout and its patched RTL and bench.
CHECK_RESULTS ?= $(PRODUCT)
CHECK_DB      ?= $(CHECK_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_SPEF    ?= $(CHECK_RESULTS)/6_final.spef

NEED_SIMULATOR = @test -n '$(SIMULATE)' || { echo "FAIL SIMULATE is not defined in tools/tools.mk"; exit 1; }

# $(call file_list,list,files): one source a line, for the simulator's -f
file_list = @mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

checks: check-cg check-vt check-clock-tree check-power check-enables check-scan check-xprop check-abstract check-views \
    report-paths prove

# CLOCK GATING AND VT MIX
check-cg:
	$(call LAYOUT_SCRIPT,scripts/clock_gating.tcl,DATABASE=$(CHECK_DB))

check-vt:
	$(call LAYOUT_SCRIPT,scripts/vt_mix.tcl,DATABASE=$(CHECK_DB))

# SPARE CELLS
# The clusters of a release 3.1 part against the specification's plan, and
# the picture of its placed layout with each cluster numbered.
SPARE_SETTING   = $(shell sed -n 's/^export SPARE_$(1) *= *//p' flow/spare_cells.mk)
SPARE_CHECK_ENV = REACH_UM=$(call SPARE_SETTING,REACH_UM) CONTROL_REACH_UM=$(call SPARE_SETTING,CONTROL_REACH_UM) \
    HALO_UM=$(call SPARE_SETTING,HALO_UM) FLOPS=4 GATES=18 TIES=3

# Release 3.2's parts wire some spares, which the stage's report lists.
ifneq ($(findstring eco2,$(PART)),)
SPARE_USED       = $(subst /results/,/reports/,$(PRODUCT))/6_eco_reset_hold.rpt
SPARE_CHECK_ENV += USED=$(SPARE_USED)
endif

.PHONY: check-spares spares-picture
check-spares:
	$(call LAYOUT_SCRIPT,scripts/spares.tcl,DATABASE=$(CHECK_DB) $(SPARE_CHECK_ENV))

spares-picture: $(VIEWS)/spares.png

# The record's picture of the grade's clusters: make picture-spares PART=1100-spare
.PHONY: picture-spares
picture-spares: $(VIEWS)/spares.png
	convert $< -resize 640x -colors 64 doc/spares.png

$(VIEWS)/spares.png: $(PRODUCT)/3_place.odb scripts/spares_picture.tcl
	@mkdir -p $(@D)
	DEF=$(PRODUCT)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash scripts/spares_picture.tcl \
	    > $(PRODUCT_LOGS)/7_spares_picture.log 2>&1

# CLOCK TREE REPORT
# Insertion delay and skew of both clocks, the enable slack of the root,
# cfg_clk and macro gates, and each macro's clock against its partner flops
# and against its unit's mean, within 20 ps at SS. It reads
# the final layout with the parasitics that sign-off extracted from it, at SS
# and then at FF, one corner a session.
CLOCK_TREE         := $(BUILD)/clocktree$(PART_DIR)
SIGNOFF_PARASITICS := $(BUILD)/signoff/$(PRODUCT_NAME)/parasitics

.PHONY: check-clock-tree
check-clock-tree: $(CLOCK_TREE)/clock_tree_SS.log $(CLOCK_TREE)/clock_tree_FF.log
	sed -s -n '/^clock tree at/,$$p' $^

$(CLOCK_TREE)/clock_tree_%.log: FORCE
	@mkdir -p $(@D)
	$(call LAYOUT_SCRIPT,scripts/clock_tree.tcl,CORNER=$* $(if $(filter SS,$*),MACRO_LEVEL_PS=20) DATABASE=$(CHECK_DB) SPEF=$(SIGNOFF_PARASITICS)/$*.spef $(PART_ENV)) > $@.run 2>&1 \
	    || { grep '^FAIL' $@.run || tail -5 $@.run; exit 1; }
	mv $@.run $@

# CLOCK LATENCY AT GLOBAL ROUTE
# The root gates, their trunks and the unit means of release 3.1's parts
# beside release 3.0's, at SS on the global-route parasitics, one session a
# database. The databases are those that each variant's route stage leaves
# and are not made here. Where the root gate trim sized a gate up, the
# session reports it again with the gate back at ICGx1.
CLOCK_LATENCY      := $(BUILD)/clock-latency
CLOCK_LATENCY_RUNS := gates spare g1100 spare1100

.PHONY: clock-latency clock-latency-case
clock-latency: $(foreach run,$(CLOCK_LATENCY_RUNS),$(CLOCK_LATENCY)/$(run).log)
	sed -s -n '/^clock latency of/,$$p' $^

$(CLOCK_LATENCY)/%.log: $(FLOW_BUILD)/results/asap7/gurkha_vqd/%/5_1_grt.odb scripts/clock_latency.tcl
	@mkdir -p $(@D)
	$(call LAYOUT_SCRIPT,scripts/clock_latency.tcl,DATABASE=$< $(if $(findstring 1100,$*),CORE_PERIOD_PS=$(GRADE_PERIOD) FLOW_SCAN_EN_HELD=1)) \
	    > $@.run 2>&1 || { grep '^FAIL' $@.run || tail -5 $@.run; exit 1; }
	mv $@.run $@

clock-latency-case: $(SPARE_RESULTS)/5_1_grt.odb
	@mkdir -p $(CLOCK_LATENCY)/cases
	$(call LAYOUT_SCRIPT,tests/cases/clock_latency/root_gate_removed.tcl,DATABASE=$< OUTPUT=$(CLOCK_LATENCY)/cases/root_gate_removed) \
	    > $(CLOCK_LATENCY)/cases/build.log 2>&1
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/clock_latency.tcl,DATABASE=$(CLOCK_LATENCY)/cases/root_gate_removed.odb),\
	    $(CLOCK_LATENCY)/cases/clock_latency.log,^FAIL clock latency: 8 of the 9 root gates)

# SIMULATION SOURCES
# The kit models only the RVT cells, so the LVT and SLVT ones are written
# from them into the build.
CELL_MODELS   := $(CHECKS)/cells/asap7sc7p5t.v
MACRO_MODELS  := models/vqd_fault_pkg.sv models/fakeram7_256x32.sv models/fakeram7_128x64.sv models/fakeregfile_128x64.sv
BENCH_FILES   ?= $(filter-out $(MACRO_MODELS),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
CHECK_RTL     ?= $(addprefix $(PRODUCT_SRC)/,$(RTL_FILES))
CHECK_BENCH   ?= $(addprefix $(PRODUCT_SRC)/,$(BENCH_FILES))
ECO_BENCH     := $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
RTL_SOURCES    = $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_RTL) $(CHECK_BENCH)
NETLIST_MODELS = $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST)

$(ECO_RTL) $(ECO_BENCH): $(ECO_DESIGN) ;
$(GATES_RTL) $(addprefix $(GATES_SRC)/,$(BENCH_FILES)): $(GATES_DESIGN) ;

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

.PHONY: cell-models
cell-models: $(CELL_MODELS)

# MACRO ENABLES
# The bench's full-load and single-stage runs on the RTL with the macro
# models, whose counts are held to the lookups of each case, and the
# scan-shift run of the final netlist, in which no macro may be enabled.
$(CHECKS)/rtl/%.log: $(RTL_SOURCES) $(wildcard tests/cases/*.hex)
	$(NEED_SIMULATOR)
	$(call file_list,$(CHECKS)/rtl/files.f,$(RTL_SOURCES))
	$(call SIMULATE,$(CHECKS)/rtl/files.f,gurkha_vqd_tb,+test=$* $(PART_PLUSARGS)) > $@.run 2>&1 || { tail -5 $@.run; exit 1; }
	mv $@.run $@

# From release 2.0 the runs also count the edges at every macro clock pin,
# none of which may come without an access.
CLOCK_RUNS := workload idle idle_full partial bist scan_keep

check-enables: $(foreach run,$(CLOCK_RUNS),$(CHECKS)/rtl/$(run).log) $(CHECKS)/scan/shift.log
	python3 scripts/macro_enables.py --run workload $(CHECKS)/rtl/workload.log tests/cases/workload.desc.hex \
	    --run partial $(CHECKS)/rtl/partial.log tests/cases/partial.desc.hex --shift $(CHECKS)/scan/shift.log \
	    $(foreach run,$(CLOCK_RUNS),--clocks $(run) $(CHECKS)/rtl/$(run).log) --single-stage partial

# POWER RATIOS
# Sign-off's power check runs once for each workload, which the
# configuration takes from its [vars], and the ratios come from its figures.
POWER := $(BUILD)/power$(PART_DIR)

$(POWER)-%/report.json: $(PRODUCT)/6_final.gds $(PRODUCT_DESIGN)
	$(SIGNOFF_PRODUCT) --only power -D workload=test=$* --out $(POWER)-$*

POWER_RUNS := workload idle idle_full partial

check-power: $(foreach run,$(POWER_RUNS),$(POWER)-$(run)/report.json)
	python3 scripts/power_ratio.py $^
	python3 scripts/power_summary.py $(foreach run,$(POWER_RUNS),$(POWER)-$(run))

# POWER ESTIMATE
# The same ratios without sign-off. Each workload runs twice on the netlist
# from a random start: the bench alone gives the window, then the dump
# harness writes the activity inside it. Power is taken at the typical corner
# with the layout's parasitics.
.PRECIOUS: $(CHECKS)/gate/bench-%.log

TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) $(MACRO_LIBS)

$(CHECKS)/gate/bench-%.log: $(NETLIST_MODELS) $(CHECK_BENCH)
	$(NEED_SIMULATOR)
	$(call file_list,$(CHECKS)/gate/bench.f,$(NETLIST_MODELS) $(CHECK_BENCH))
	$(call SIMULATE,$(CHECKS)/gate/bench.f,gurkha_vqd_tb,$(call RANDOM_START,1,gurkha_vqd) +test=$* $(PART_PLUSARGS)) > $@.run 2>&1 || { tail -5 $@.run; exit 1; }
	mv $@.run $@

$(CHECKS)/gate/%.vcd: $(CHECKS)/gate/bench-%.log $(PRODUCT_DESIGN)
	$(call file_list,$(CHECKS)/gate/dump.f,$(NETLIST_MODELS) $(CHECK_BENCH) $(PRODUCT_SRC)/tb/power/vqd_power_dump.sv)
	$(call SIMULATE,$(CHECKS)/gate/dump.f,vqd_power_dump,$(call RANDOM_START,1,gurkha_vqd) +test=$* $(PART_PLUSARGS) \
	    +dump_from_ns=$$(python3 scripts/figure.py $< window_start_ns) +dump_to_ns=$$(python3 scripts/figure.py $< window_end_ns) \
	    +dump_file=$@) > $(CHECKS)/gate/dump-$*.log 2>&1
	grep '^power dump: [0-9]' $(CHECKS)/gate/dump-$*.log

$(CHECKS)/power-%.log: $(CHECKS)/gate/%.vcd scripts/power.tcl
	$(call LAYOUT_SCRIPT,scripts/power.tcl,LIBERTY="$(TYPICAL_LIBS)" DATABASE=$(CHECK_DB) SDC=constraints/func.sdc $(PART_ENV) \
	    SPEF=$(CHECK_SPEF) VCD=$< SCOPE=vqd_power_dump/bench/dut) > $@.run 2>&1 || { tail -5 $@.run; exit 1; }
	mv $@.run $@

power-estimate: $(foreach run,$(POWER_RUNS),$(CHECKS)/power-$(run).log)
	python3 scripts/power_ratio.py $^

# SHIFT POWER
# A figure, not a check with a limit: the scan shift check's random
# patterns on the netlist, dumped over 60 shift cycles at the 5 ns shift
# period once every flop holds a random bit, and their power at the typical
# corner with the layout's parasitics. The spare flops and gates are groups
# of their own. It fails where the dump does not annotate the design.
SHIFT_POWER := $(CHECKS)/shift-power
# $(call shift_window_ns,edges past the longest chain)
shift_window_ns = $$(awk 'NR <= 16 && $$2 > longest { longest = $$2 } END { print 5 * (longest + $(1)) }' $(CHECKS)/scan/chains.txt)

$(SHIFT_POWER)/shift.vcd: $(CHECKS)/scan/chains.txt $(NETLIST_MODELS) $(HOLD_MACROS) scripts/scan_shift/vqd_scan_shift_tb.sv \
    scripts/scan_shift/vqd_shift_power_dump.sv
	$(NEED_SIMULATOR)
	@mkdir -p $(@D)
	$(call file_list,$(SHIFT_POWER)/files.f,$(NETLIST_MODELS) $(HOLD_MACROS) scripts/scan_shift/vqd_scan_shift_tb.sv \
	    scripts/scan_shift/vqd_shift_power_dump.sv)
	$(call SIMULATE,$(SHIFT_POWER)/files.f,vqd_shift_power_dump,+chains=$< +dump_from_ns=$(call shift_window_ns,2) \
	    +dump_to_ns=$(call shift_window_ns,62) +dump_file=$@) > $(SHIFT_POWER)/dump.log 2>&1 \
	    || { grep -v '^MACRO\|^SHIFT\|ifnone' $(SHIFT_POWER)/dump.log | tail -20; exit 1; }
	grep '^shift power dump' $(SHIFT_POWER)/dump.log

.PHONY: shift-power
shift-power: $(SHIFT_POWER)/shift.vcd scripts/power.tcl
	$(call LAYOUT_SCRIPT,scripts/power.tcl,LIBERTY="$(TYPICAL_LIBS)" DATABASE=$(CHECK_DB) SDC=constraints/shift.sdc \
	    SPEF=$(CHECK_SPEF) VCD=$< SCOPE=vqd_shift_power_dump/bench/dut) > $(SHIFT_POWER)/power.log 2>&1 \
	    || { tail -5 $(SHIFT_POWER)/power.log; exit 1; }
	sed -n '/^group /,$$p' $(SHIFT_POWER)/power.log

# Its bad input: the same dump read at the harness's scope, one level above
# the slice, which annotates no pin of the design.
.PHONY: shift-power-case
shift-power-case: $(SHIFT_POWER)/shift.vcd scripts/power.tcl
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/power.tcl,LIBERTY="$(TYPICAL_LIBS)" DATABASE=$(CHECK_DB) \
	    SDC=constraints/shift.sdc SPEF=$(CHECK_SPEF) VCD=$< SCOPE=vqd_shift_power_dump/bench),$(SHIFT_POWER)/wrong_scope.log,^FAIL power)

# HOLD FLOPS
# Release 3.2's reset hold counts in six spare flops, which have no reset.
# The stage's map names them, and the netlist simulations reach them
# through macros written from it. The macros stay undefined for earlier
# parts, whose simulations are unchanged.
ifneq ($(findstring eco2,$(PART)),)
HOLD_MAP    := $(subst /results/,/reports/,$(PRODUCT))/6_eco_reset_hold_flops.txt
HOLD_MACROS := $(CHECKS)/hold_flops.sv
HOLD_MARKED := MARKED=$(HOLD_MAP)

$(HOLD_MACROS): $(HOLD_MAP) $(CHECK_NETLIST) scripts/hold_flops.py
	@mkdir -p $(@D)
	python3 scripts/hold_flops.py $(HOLD_MAP) $(CHECK_NETLIST) $@
endif

# SCAN SHIFT
# The chains are traced on the database, then every chain shifts a random
# pattern in the netlist at the 5 ns shift period. In release 3.2 the
# chains file also places the hold flops, and two more shifts leave the
# counts mid-way before scan_en falls.
$(CHECKS)/scan/chains.txt: $(CHECK_DB) scripts/scan_shift/chains.tcl $(HOLD_MAP)
	@mkdir -p $(@D)
	$(call LAYOUT_SCRIPT,scripts/scan_shift/chains.tcl,DATABASE=$(CHECK_DB) CHAINS=$@ $(HOLD_MARKED)) > $(CHECKS)/scan/chains.log 2>&1 \
	    || { grep -v '^chain' $(CHECKS)/scan/chains.log | tail -8; exit 1; }
	tail -1 $(CHECKS)/scan/chains.log

$(CHECKS)/scan/shift.log: $(CHECKS)/scan/chains.txt $(NETLIST_MODELS) $(HOLD_MACROS) scripts/scan_shift/vqd_scan_shift_tb.sv
	$(NEED_SIMULATOR)
	$(call file_list,$(CHECKS)/scan/files.f,$(NETLIST_MODELS) $(HOLD_MACROS) scripts/scan_shift/vqd_scan_shift_tb.sv)
	$(call SIMULATE,$(CHECKS)/scan/files.f,vqd_scan_shift_tb,+chains=$<) > $@.run 2>&1 \
	    || { grep -v '^MACRO\|^SHIFT\|ifnone' $@.run | tail -20; exit 1; }
	mv $@.run $@

check-scan: $(CHECKS)/scan/shift.log
	grep '^chain\|^PASS scan shift' $<
ifneq ($(findstring eco2,$(PART)),)
	grep '^scan hold\|^PASS scan hold' $<
	@test $$(grep -c '^PASS scan hold' $<) -eq 2 || { echo "FAIL scan hold: $< has not both hold cases passed"; exit 1; }
endif

# RESET FROM UNKNOWN
# Release 3.2's hold flops would stay unknown under a constant reset port,
# so the check runs once for each start count from 0 to 7 of the core hold
# (the cfg hold starts 3 further on). Each run forces the six flops' D
# pins to the start counts from time 0 and releases a domain's three at
# the first falling edge where its synchronizer, registered reset and
# count are known, which must come while its reset port is still low.
# Every other flop starts unknown.
HOLD_STARTS := 0 1 2 3 4 5 6 7

check-xprop: $(NETLIST_MODELS) $(HOLD_MACROS) scripts/xprop_reset/vqd_xprop_reset_tb.sv
	$(NEED_SIMULATOR)
	$(call file_list,$(CHECKS)/xprop/files.f,$(NETLIST_MODELS) $(HOLD_MACROS) scripts/xprop_reset/vqd_xprop_reset_tb.sv)
ifeq ($(findstring eco2,$(PART)),)
	$(call SIMULATE,$(CHECKS)/xprop/files.f,vqd_xprop_reset_tb,) > $(CHECKS)/xprop/reset.log 2>&1 \
	    || { grep -v '^MACRO\|ifnone' $(CHECKS)/xprop/reset.log | tail -20; exit 1; }
	grep '^PASS xprop' $(CHECKS)/xprop/reset.log
else
	@failed=0; \
	for start in $(HOLD_STARTS); do \
	    log=$(CHECKS)/xprop/reset_$$start.log; \
	    $(call SIMULATE,$(CHECKS)/xprop/files.f,vqd_xprop_reset_tb,+hold_start=$$start) > $$log 2>&1 \
	        || { grep -v '^MACRO\|ifnone' $$log | tail -8; failed=1; }; \
	    grep '^hold start\|^PASS xprop' $$log | sed "s/^/+hold_start=$$start: /" || true; \
	    grep -q '^PASS xprop' $$log || failed=1; \
	done; \
	test $$failed -eq 0 || { echo "FAIL xprop reset: a start count left a control output unknown, see $(CHECKS)/xprop"; exit 1; }
	@echo "PASS xprop reset: 13 control outputs known after both resets from each of the $(words $(HOLD_STARTS)) start counts of each hold"
endif

# RESET HOLD SWEEP
# Release 3.2's vqd_clkrst.sv, and then the final netlist, beside release
# 3.1's vqd_clkrst.sv under another name, with every state set and nothing
# unknown: each domain from all 64 start states of its count, registered
# reset and synchronizer through one reset of the minimum length, which
# must end at release 3.1's edge with the count at 0; pulses of 1 to 12
# cycles from idle, which must apply 8 or their length; 280 pairs of
# pulses, judged cycle by cycle by the rule at the ports; and all 64 start
# states again with the port high, as power-up or the end of a scan test
# leaves them, which must be out of reset within the minimum length, by
# the 10th edge, and stay out.
.PHONY: check-reset-hold
RESET_HOLD      := $(CHECKS)/reset-hold
RESET_HOLD_BASE := $(RESET_HOLD)/vqd_clkrst_base.sv

# $(call reset_hold_files,file list,design under test with its cell models)
reset_hold_files = $(call file_list,$(1),$(2) $(addprefix $(PRODUCT_SRC)/rtl/,vqd_icg.sv vqd_sync.sv) $(RESET_HOLD_BASE) \
    scripts/reset_hold/vqd_reset_hold_tb.sv)

ifneq ($(findstring eco2,$(PART)),)
checks: check-reset-hold

$(RESET_HOLD_BASE): $(GATES_DESIGN)
	@mkdir -p $(@D)
	sed 's/^module vqd_clkrst (/module vqd_clkrst_base (/' $(GATES_SRC)/rtl/vqd_clkrst.sv > $@
	@! cmp -s $(GATES_SRC)/rtl/vqd_clkrst.sv $@ || { echo "FAIL reset hold: release 3.1's vqd_clkrst could not be renamed"; exit 1; }

check-reset-hold: $(NETLIST_MODELS) $(HOLD_MACROS) $(PRODUCT_DESIGN) $(RESET_HOLD_BASE) scripts/reset_hold/vqd_reset_hold_tb.sv
	$(NEED_SIMULATOR)
	$(call reset_hold_files,$(RESET_HOLD)/rtl.f,$(CELL_MODELS) $(PRODUCT_SRC)/rtl/vqd_clkrst.sv)
	$(call SIMULATE,$(RESET_HOLD)/rtl.f,vqd_reset_hold_tb,) > $(RESET_HOLD)/rtl.log 2>&1 \
	    || { grep -v 'ifnone' $(RESET_HOLD)/rtl.log | tail -20; exit 1; }
	grep '^reset hold\|^PASS reset hold' $(RESET_HOLD)/rtl.log
	$(call reset_hold_files,$(RESET_HOLD)/netlist.f,$(NETLIST_MODELS) $(HOLD_MACROS))
	$(call SIMULATE,$(RESET_HOLD)/netlist.f,vqd_reset_hold_tb,) > $(RESET_HOLD)/netlist.log 2>&1 \
	    || { grep -v '^MACRO\|ifnone' $(RESET_HOLD)/netlist.log | tail -20; exit 1; }
	grep '^reset hold\|^PASS reset hold' $(RESET_HOLD)/netlist.log
else
check-reset-hold:
	@echo "FAIL reset hold: PART=$(PART) has no reset hold; the sweep runs on PART=1000-eco2 and 1100-eco2"; exit 1
endif

# ABSTRACT CROSSING
# A small top stacks two copies of the LEF abstract in a column and routes
# bus wires on M7 alone across both, on the first, a middle and the last
# reserved track over them and on the nearest reserved tracks beside them.
ABSTRACT_CHECK := $(BUILD)/abstract-check$(PART_DIR)

check-abstract:
	@mkdir -p $(ABSTRACT_CHECK)
	$(call LAYOUT_SCRIPT,scripts/abstract_crossing.tcl,ABSTRACT=$(VIEWS)/gurkha_vqd.lef WORK_DIR=$(ABSTRACT_CHECK)/views) \
	    > $(ABSTRACT_CHECK)/views.log 2>&1 || { grep -v '^\[INFO' $(ABSTRACT_CHECK)/views.log | tail -8; exit 1; }
	grep '^bus_\|^Block \|^PASS abstract' $(ABSTRACT_CHECK)/views.log

# BAD INPUTS
# Each check must fail on its own bad input from tests/cases/, built from
# the checked database where it is a layout and from the hand-off abstract
# for the abstract crossing.
CASES := $(CHECKS)/cases

# $(call expect_fail,command,log,text): the command must fail and print the text
expect_fail = if $(1) > $(2) 2>&1; then echo "FAIL a bad input passed, see $(2)"; exit 1; fi; grep -m1 '$(3)' $(2)

check-cases: $(CELL_MODELS)
	@mkdir -p $(CASES)
ifneq ($(findstring eco2,$(PART)),)
	$(MAKE) --no-print-directory check-hold-cases
endif
	$(call LAYOUT_SCRIPT,tests/cases/clock_gating/ungated_gather.tcl,DATABASE=$(CHECK_DB) OUTPUT=$(CASES)/ungated_gather) > $(CASES)/build.log 2>&1
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/clock_gating.tcl,DATABASE=$(CASES)/ungated_gather.odb),$(CASES)/clock_gating.log,^FAIL clock gating)
	$(call LAYOUT_SCRIPT,tests/cases/vt_mix/slvt_swap.tcl,DATABASE=$(CHECK_DB) OUTPUT=$(CASES)/slvt_swap) >> $(CASES)/build.log 2>&1
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/vt_mix.tcl,DATABASE=$(CASES)/slvt_swap.odb),$(CASES)/vt_mix.log,^FAIL vt mix)
	@mkdir -p $(CLOCK_TREE)
	$(call LAYOUT_SCRIPT,tests/cases/clock_tree/macro_clock_open.tcl,DATABASE=$(CHECK_DB) OUTPUT=$(CLOCK_TREE)/macro_clock_open) >> $(CASES)/build.log 2>&1
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/clock_tree.tcl,CORNER=SS DATABASE=$(CLOCK_TREE)/macro_clock_open.odb SPEF=$(SIGNOFF_PARASITICS)/SS.spef $(PART_ENV)),\
	    $(CASES)/clock_tree.log,^FAIL macro clock pin u_signflip.u_sign0.u_macro/clk has no clock arrival)
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/clock_tree.tcl,CORNER=SS MACRO_LEVEL_PS=20 DATABASE=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef),\
	    $(CASES)/clock_tree_level.log,^FAIL macro clock pin .* beyond 20 ps)
	@$(call expect_fail,python3 scripts/macro_enables.py --run partial tests/cases/macro_enables/partial_residual_on.log \
	    tests/cases/partial.desc.hex,$(CASES)/macro_enables.log,^FAIL macro enables)
	@$(call expect_fail,python3 scripts/macro_enables.py --shift tests/cases/macro_enables/shift_enabled.log,\
	    $(CASES)/macro_enables_shift.log,^FAIL macro enables)
	@$(call expect_fail,python3 scripts/macro_enables.py $(foreach run,$(CLOCK_RUNS),--clocks $(run) tests/cases/macro_enables/ungated_$(run).log) \
	    --single-stage partial,$(CASES)/macro_clocks.log,^FAIL idle_full: .*u_sign1.u_macro clk: 2000 clock edges without an access)
	@$(call expect_fail,python3 scripts/power_ratio.py $(addprefix tests/cases/power_ratio/,full.log idle.log idle_full.log partial.log),\
	    $(CASES)/power_ratio.log,^FAIL power ratio partial)
	@$(call expect_fail,python3 scripts/power_ratio.py $(addprefix tests/cases/power_ratio/,full.log idle.log idle_full_high.log partial_ok.log),\
	    $(CASES)/power_ratio_idle.log,^FAIL power ratio idle (idle_full))
	@mkdir -p $(ABSTRACT_CHECK)
	$(call LAYOUT_SCRIPT,tests/cases/abstract_crossing/m7_blocked.tcl,ABSTRACT=$(VIEWS)/gurkha_vqd.lef OUTPUT=$(ABSTRACT_CHECK)/m7_blocked.lef) >> $(CASES)/build.log 2>&1
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/abstract_crossing.tcl,ABSTRACT=$(ABSTRACT_CHECK)/m7_blocked.lef WORK_DIR=$(ABSTRACT_CHECK)/m7_blocked),\
	    $(CASES)/abstract_crossing.log,^FAIL abstract crossing)
	$(call LAYOUT_SCRIPT,tests/cases/abstract_crossing/pitch_off.tcl,ABSTRACT=$(VIEWS)/gurkha_vqd.lef OUTPUT=$(ABSTRACT_CHECK)/pitch_off.lef) >> $(CASES)/build.log 2>&1
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/abstract_crossing.tcl,ABSTRACT=$(ABSTRACT_CHECK)/pitch_off.lef WORK_DIR=$(ABSTRACT_CHECK)/pitch_off),\
	    $(CASES)/abstract_pitch.log,^FAIL abstract crossing: the abstract is 178.816 um wide)
	$(call LAYOUT_SCRIPT,tests/cases/abstract_crossing/east_edge.tcl,ABSTRACT=$(VIEWS)/gurkha_vqd.lef OUTPUT=$(ABSTRACT_CHECK)/east_edge.lef) >> $(CASES)/build.log 2>&1
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/abstract_crossing.tcl,ABSTRACT=$(ABSTRACT_CHECK)/east_edge.lef WORK_DIR=$(ABSTRACT_CHECK)/east_edge),\
	    $(CASES)/abstract_east.log,^FAIL abstract crossing: .*violations)
	sed '0,/^ *RECT /s/RECT [0-9.-]* /RECT 1.000 /' $(VIEWS)/gurkha_vqd.lef > $(ABSTRACT_CHECK)/pin_moved.lef
	@$(call expect_fail,python3 scripts/lef_pins.py $(VIEWS)/gurkha_vqd.lef $(ABSTRACT_CHECK)/pin_moved.lef,\
	    $(CASES)/lef_pins.log,^FAIL abstract pins: pin .* differs)
	@mkdir -p $(VIEWS_CHECK)
	tclsh tests/cases/check_views/late_output.tcl $(VIEWS)/gurkha_vqd_func_SS.lib $(VIEWS_CHECK)/late_output.lib >> $(CASES)/build.log 2>&1
	@$(call expect_fail,$(call TIME_TOP,func,SS,$(VIEWS_CHECK)/late_output.lib,$(VIEWS_CHECK)/late_output),\
	    $(CASES)/check_views.log,^FAIL views func SS: out_valid misses setup)
	$(MAKE) --no-print-directory report-paths-case prove-cases
ifneq ($(findstring spare,$(PART)),)
	$(call LAYOUT_SCRIPT,tests/cases/spares/gates_removed.tcl,DATABASE=$(PRODUCT)/3_place.odb OUTPUT=$(CASES)/gates_removed) >> $(CASES)/build.log 2>&1
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/spares.tcl,DATABASE=$(CASES)/gates_removed.odb $(SPARE_CHECK_ENV)),$(CASES)/spares.log,^FAIL spare_c00 has 0 gates)
endif
	$(NEED_SIMULATOR)
	$(call LAYOUT_SCRIPT,tests/cases/scan_shift/flop_se_low.tcl,DATABASE=$(CHECK_DB) OUTPUT=$(CASES)/flop_se_low) >> $(CASES)/build.log 2>&1
	$(call LAYOUT_SCRIPT,scripts/scan_shift/chains.tcl,DATABASE=$(CASES)/flop_se_low.odb CHAINS=$(CASES)/flop_se_low.chains) >> $(CASES)/build.log 2>&1
	$(call file_list,$(CASES)/scan.f,$(CELL_MODELS) $(MACRO_MODELS) $(CASES)/flop_se_low.v scripts/scan_shift/vqd_scan_shift_tb.sv)
	@$(call expect_fail,$(call SIMULATE,$(CASES)/scan.f,vqd_scan_shift_tb,+chains=$(CASES)/flop_se_low.chains),$(CASES)/scan_shift.log,FAIL scan shift)
	$(call LAYOUT_SCRIPT,tests/cases/xprop_reset/out_valid_held.tcl,DATABASE=$(CHECK_DB) OUTPUT=$(CASES)/out_valid_held) >> $(CASES)/build.log 2>&1
	$(call file_list,$(CASES)/xprop.f,$(CELL_MODELS) $(MACRO_MODELS) $(CASES)/out_valid_held.v $(HOLD_MACROS) scripts/xprop_reset/vqd_xprop_reset_tb.sv)
	@$(call expect_fail,$(call SIMULATE,$(CASES)/xprop.f,vqd_xprop_reset_tb,$(if $(HOLD_MACROS),+hold_start=0)),$(CASES)/xprop_reset.log,^out_valid unknown)
	@echo "PASS check cases: every check failed on its bad input"

# RELEASE 3.2'S BAD INPUTS
# The spare check with one used gate's input back on its tie, the
# four-state reset with a map that names a spare flop for core_hold[2],
# the scan hold case and the reset hold sweep (a minimum reset and the
# port held high) on a netlist with
# core_hold[0]'s D on its tie, and the sweep on RTL copies without the core
# hold term and with cfg_hold[2] stuck at 0. check-cases runs them first on
# a release 3.2 part.
ifneq ($(findstring eco2,$(PART)),)
.PHONY: check-hold-cases
check-hold-cases: $(CELL_MODELS) $(HOLD_MACROS) $(RESET_HOLD_BASE)
	$(NEED_SIMULATOR)
	@mkdir -p $(CASES)
	$(call LAYOUT_SCRIPT,tests/cases/spares/used_input_tied.tcl,DATABASE=$(CHECK_DB) OUTPUT=$(CASES)/used_input_tied) >> $(CASES)/build.log 2>&1
	@$(call expect_fail,$(call LAYOUT_SCRIPT,scripts/spares.tcl,DATABASE=$(CASES)/used_input_tied.odb $(SPARE_CHECK_ENV)),\
	    $(CASES)/spares_used.log,^FAIL spare_c[0-9]*_[a-z0-9]* is used. but its input [A-Z0-9]* is on a TIELO)
	sed 's/_flop2 u_clkrst.core_hold/_flop3 u_clkrst.core_hold/' $(HOLD_MAP) > $(CASES)/stale_flops.txt
	@! cmp -s $(HOLD_MAP) $(CASES)/stale_flops.txt || { echo "FAIL check cases: the stale map edit no longer applies"; exit 1; }
	python3 scripts/hold_flops.py $(CASES)/stale_flops.txt $(CHECK_NETLIST) $(CASES)/stale_flops.sv >> $(CASES)/build.log 2>&1
	$(call file_list,$(CASES)/xprop_stale.f,$(NETLIST_MODELS) $(CASES)/stale_flops.sv scripts/xprop_reset/vqd_xprop_reset_tb.sv)
	@$(call expect_fail,$(call SIMULATE,$(CASES)/xprop_stale.f,vqd_xprop_reset_tb,+hold_start=0),\
	    $(CASES)/xprop_stale.log,FAIL xprop reset: [0-9]* of 13 control outputs unknown after reset)
	$(call LAYOUT_SCRIPT,tests/cases/scan_shift/hold_bit_stuck.tcl,DATABASE=$(CHECK_DB) FLOPS=$(HOLD_MAP) OUTPUT=$(CASES)/hold_bit_stuck) >> $(CASES)/build.log 2>&1
	$(call LAYOUT_SCRIPT,scripts/scan_shift/chains.tcl,DATABASE=$(CASES)/hold_bit_stuck.odb CHAINS=$(CASES)/hold_bit_stuck.chains $(HOLD_MARKED)) >> $(CASES)/build.log 2>&1
	python3 scripts/hold_flops.py $(HOLD_MAP) $(CASES)/hold_bit_stuck.v $(CASES)/hold_bit_stuck_flops.sv >> $(CASES)/build.log 2>&1
	$(call file_list,$(CASES)/scan_hold.f,$(CELL_MODELS) $(MACRO_MODELS) $(CASES)/hold_bit_stuck.v $(CASES)/hold_bit_stuck_flops.sv scripts/scan_shift/vqd_scan_shift_tb.sv)
	@$(call expect_fail,$(call SIMULATE,$(CASES)/scan_hold.f,vqd_scan_shift_tb,+chains=$(CASES)/hold_bit_stuck.chains),\
	    $(CASES)/scan_hold.log,^scan hold: core count 1. in reset for 24 edges)
	sed "$(HOLD_EDIT_core_removed)" $(PRODUCT_SRC)/rtl/vqd_clkrst.sv > $(CASES)/clkrst_core_removed.sv
	sed "$(HOLD_EDIT_cfg_bit2)" $(PRODUCT_SRC)/rtl/vqd_clkrst.sv > $(CASES)/clkrst_cfg_bit2.sv
	@! cmp -s $(PRODUCT_SRC)/rtl/vqd_clkrst.sv $(CASES)/clkrst_core_removed.sv || { echo "FAIL check cases: the core_removed edit no longer applies"; exit 1; }
	@! cmp -s $(PRODUCT_SRC)/rtl/vqd_clkrst.sv $(CASES)/clkrst_cfg_bit2.sv || { echo "FAIL check cases: the cfg_bit2 edit no longer applies"; exit 1; }
	$(call reset_hold_files,$(CASES)/reset_hold_core_removed.f,$(CELL_MODELS) $(CASES)/clkrst_core_removed.sv)
	$(call reset_hold_files,$(CASES)/reset_hold_cfg_bit2.f,$(CELL_MODELS) $(CASES)/clkrst_cfg_bit2.sv)
	$(call reset_hold_files,$(CASES)/reset_hold_netlist.f,$(CELL_MODELS) $(MACRO_MODELS) $(CASES)/hold_bit_stuck.v $(CASES)/hold_bit_stuck_flops.sv)
	@$(call expect_fail,$(call SIMULATE,$(CASES)/reset_hold_core_removed.f,vqd_reset_hold_tb,),\
	    $(CASES)/reset_hold_core_removed.log,^reset hold: core pulse of 1 from idle: early reset 0 after edge 3)
	@$(call expect_fail,$(call SIMULATE,$(CASES)/reset_hold_cfg_bit2.f,vqd_reset_hold_tb,),\
	    $(CASES)/reset_hold_cfg_bit2.log,^reset hold: cfg pulse of 1 from idle: early reset 0 after edge 6)
	@$(call expect_fail,$(call SIMULATE,$(CASES)/reset_hold_netlist.f,vqd_reset_hold_tb,),\
	    $(CASES)/reset_hold_netlist.log,^reset hold: core from count 1. registered reset 0. synchronizer 00. minimum reset: leaves reset at edge 41)
	@grep -m1 '^reset hold: core with the port high from count 1. registered reset 0. synchronizer 00: registered reset high at 40 edges' $(CASES)/reset_hold_netlist.log \
	    || { echo "FAIL check cases: the sweep with the port high passed the netlist with core_hold[0]'s D on its tie"; exit 1; }
	@echo "PASS hold cases: the spare, four-state reset, scan hold and reset hold checks each failed on their bad inputs"
endif

# THE ECO'S FAILING TEST
# The patched bench's run test=scan_keep must fail on release 1.0's RTL, whose
# macros the memory test and the loads of the shift window overwrite, and
# pass on the patched RTL.
.PHONY: eco-before
ECO_BEFORE := $(CHECKS)/eco-before

eco-before: $(ECO_DESIGN) $(CELL_MODELS) $(wildcard tests/cases/*.hex)
	$(NEED_SIMULATOR)
	$(call file_list,$(ECO_BEFORE)/release.f,$(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(ECO_BENCH))
	$(call file_list,$(ECO_BEFORE)/patched.f,$(CELL_MODELS) $(MACRO_MODELS) $(ECO_RTL) $(ECO_BENCH))
	@$(call expect_fail,$(call SIMULATE,$(ECO_BEFORE)/release.f,gurkha_vqd_tb,+test=scan_keep),$(ECO_BEFORE)/release.log,^BENCH FAIL scan_keep)
	$(call SIMULATE,$(ECO_BEFORE)/patched.f,gurkha_vqd_tb,+test=scan_keep) > $(ECO_BEFORE)/patched.log 2>&1 || { tail -5 $(ECO_BEFORE)/patched.log; exit 1; }
	grep '^BENCH PASS' $(ECO_BEFORE)/patched.log
	@echo "PASS eco before: test=scan_keep fails on release 1.0's RTL and passes on the patched RTL"

# RELEASE 2.0'S FAILING TEST
# The release 2.0 bench counts the macro clock edges. Its idle run must fail
# on release 1.1's RTL, whose FIFO macros are clocked on every cycle of the
# window, and pass on the gated RTL.
.PHONY: gates-before
GATES_BEFORE := $(CHECKS)/gates-before
GATES_BENCH  := $(addprefix $(GATES_SRC)/,$(BENCH_FILES))

gates-before: $(GATES_DESIGN) $(ECO_DESIGN) $(CELL_MODELS) $(wildcard tests/cases/*.hex)
	$(NEED_SIMULATOR)
	$(call file_list,$(GATES_BEFORE)/release.f,$(CELL_MODELS) $(MACRO_MODELS) $(ECO_RTL) $(GATES_BENCH))
	$(call file_list,$(GATES_BEFORE)/patched.f,$(CELL_MODELS) $(MACRO_MODELS) $(GATES_RTL) $(GATES_BENCH))
	@$(call expect_fail,$(call SIMULATE,$(GATES_BEFORE)/release.f,gurkha_vqd_tb,+test=idle),$(GATES_BEFORE)/release.log,^BENCH FAIL .*clock edges without an access)
	$(call SIMULATE,$(GATES_BEFORE)/patched.f,gurkha_vqd_tb,+test=idle) > $(GATES_BEFORE)/patched.log 2>&1 || { tail -5 $(GATES_BEFORE)/patched.log; exit 1; }
	grep '^BENCH PASS' $(GATES_BEFORE)/patched.log
	@echo "PASS gates before: test=idle fails on release 1.1's RTL and passes on the gated RTL"

# RELEASE 3.2'S FAILING TESTS
# The release 3.2 bench on release 3.1's RTL, which has no reset hold and
# the old ID revision. control fails on the ID. reset_core fails on the reads
# around the end of a core reset of one cycle, which are served too early,
# and on the sign words lost after a core reset of one cycle in the March
# test. reset_cfg fails on the control port's readies inside a cfg reset of
# one cfg_clk cycle. The same runs pass on the patched RTL.
#
# Release 3.1 already passes the one-action case, because its control side
# samples the early and the registered core reset together, two core cycles
# even after a one-cycle pulse. A copy whose control side sees only the
# registered reset must fail it. Each new check's +inject value must make
# its run fail on the patched RTL.
.PHONY: eco2-before
ECO2_BEFORE  := $(BUILD)/checks/eco2-before
ECO2_BENCH   := $(addprefix $(ECO2_SRC)/,$(BENCH_FILES))
ECO2_RUNS    := control reset_core reset_cfg
ECO2_INJECTS := reset_core:pulse_read reset_core:one_action reset_core:bist_reset reset_cfg:cfg_pulse
ECO2_CTRL    := $(GATES_SRC)/rtl/vqd_ctrl.sv

eco2-before: $(ECO2_DESIGN) $(GATES_DESIGN) $(CELL_MODELS) $(wildcard tests/cases/*.hex)
	$(NEED_SIMULATOR)
	$(call file_list,$(ECO2_BEFORE)/release.f,$(CELL_MODELS) $(MACRO_MODELS) $(GATES_RTL) $(ECO2_BENCH))
	$(call file_list,$(ECO2_BEFORE)/patched.f,$(CELL_MODELS) $(MACRO_MODELS) $(ECO2_RTL) $(ECO2_BENCH))
	@$(call expect_fail,$(call SIMULATE,$(ECO2_BEFORE)/release.f,gurkha_vqd_tb,+test=control),\
	    $(ECO2_BEFORE)/release_control.log,^BENCH FAIL control port .*ID: read 0x0000 gave 0x56440001. expected 0x56440002)
	@$(call expect_fail,$(call SIMULATE,$(ECO2_BEFORE)/release.f,gurkha_vqd_tb,+test=reset_core),\
	    $(ECO2_BEFORE)/release_reset_core.log,^BENCH FAIL reset_core .*core reset 1. gap 0. 0 from cfg phase 0. read raised -5 cycles from its end: taken at edge .* not refused)
	@grep -m1 '^BENCH FAIL output .*bist_after beat 0:' $(ECO2_BEFORE)/release_reset_core.log
	@$(call expect_fail,$(call SIMULATE,$(ECO2_BEFORE)/release.f,gurkha_vqd_tb,+test=reset_cfg),\
	    $(ECO2_BEFORE)/release_reset_cfg.log,^BENCH FAIL reset_cfg .*s_axil_arready not low at cfg_clk edge [0-9]* of cfg reset)
	@grep -m1 '^BENCH FAIL reset_cfg .*cfg reset of 1 cfg_clk cycles from phase 0: ID read taken at cfg_clk edge' $(ECO2_BEFORE)/release_reset_cfg.log
	@for run in $(ECO2_RUNS); do \
	    $(call SIMULATE,$(ECO2_BEFORE)/patched.f,gurkha_vqd_tb,+test=$$run) > $(ECO2_BEFORE)/patched_$$run.log 2>&1 \
	        || { tail -5 $(ECO2_BEFORE)/patched_$$run.log; echo "FAIL eco2 before: test=$$run fails on the patched RTL"; exit 1; }; \
	    grep -q '^BENCH PASS' $(ECO2_BEFORE)/patched_$$run.log || { echo "FAIL eco2 before: test=$$run ended without BENCH PASS"; exit 1; }; \
	done
	@mkdir -p $(ECO2_BEFORE)/control_side
	sed 's/^\(    \.core_down      (\)rst_early | rst)/\1rst)/' $(ECO2_CTRL) > $(ECO2_BEFORE)/control_side/vqd_ctrl.sv
	@! cmp -s $(ECO2_CTRL) $(ECO2_BEFORE)/control_side/vqd_ctrl.sv || { echo "FAIL eco2 before: the control side edit no longer applies"; exit 1; }
	$(call file_list,$(ECO2_BEFORE)/control_side.f,$(CELL_MODELS) $(MACRO_MODELS) \
	    $(patsubst $(ECO2_CTRL),$(ECO2_BEFORE)/control_side/vqd_ctrl.sv,$(GATES_RTL)) $(ECO2_BENCH))
	@$(call expect_fail,$(call SIMULATE,$(ECO2_BEFORE)/control_side.f,gurkha_vqd_tb,+test=reset_core),\
	    $(ECO2_BEFORE)/control_side.log,^BENCH FAIL .*set 0 free after a core reset of 1 cycle .* into its DESC_ARM)
	@for pair in $(ECO2_INJECTS); do \
	    log=$(ECO2_BEFORE)/inject_$${pair#*:}.log; \
	    if $(call SIMULATE,$(ECO2_BEFORE)/patched.f,gurkha_vqd_tb,+test=$${pair%%:*} +inject=$${pair#*:}) > $$log 2>&1; then \
	        echo "FAIL eco2 before: +test=$${pair%%:*} +inject=$${pair#*:} passed"; exit 1; \
	    fi; \
	    line=$$(grep -m1 '^BENCH FAIL' $$log) || { echo "FAIL eco2 before: +inject=$${pair#*:} ended without a BENCH FAIL line"; exit 1; }; \
	    echo "+inject=$${pair#*:}: $$line"; \
	done
	@echo "PASS eco2 before: $(ECO2_RUNS) fail on release 3.1's RTL and pass on the patched RTL, the one-action case fails without the early reset at the control side, and $(words $(ECO2_INJECTS)) wrong expectations fail"

# RESET HOLD MUTANTS
# Copies of the patched vqd_clkrst.sv with one fault each in the new hold:
# a count bit stuck at 0 (core_hold[1], cfg_hold[2]), the hold term left out
# of the early reset, and a hold that a low level at its end starts again.
# Each copy runs both reset runs, and at least one must fail with a BENCH
# FAIL line; a copy that does not build fails without one.
.PHONY: eco2-mutants $(addprefix eco2-mutant-,$(HOLD_MUTANTS))
ECO2_MUTANTS := $(BUILD)/checks/eco2-mutants
ECO2_CLKRST  := $(ECO2_SRC)/rtl/vqd_clkrst.sv
HOLD_MUTANTS := core_bit1 cfg_bit2 core_removed cfg_removed core_restart cfg_restart

HOLD_EDIT_core_bit1    := s/^\(      core_hold <= \)core_hold + 3'd1;/\1(core_hold + 3'd1) \& 3'b101;/
HOLD_EDIT_cfg_bit2     := s/^\(      cfg_hold <= \)cfg_hold + 3'd1;/\1(cfg_hold + 3'd1) \& 3'b011;/
HOLD_EDIT_core_removed := s/^\(  assign core_rst_early = core_rst_seen\) | (core_hold != 3'd0);/\1;/
HOLD_EDIT_cfg_removed  := s/^\(  assign cfg_rst_early = cfg_rst_seen\) | (cfg_hold != 3'd0);/\1;/
HOLD_EDIT_core_restart := s/^\(      core_hold <= {2'b00, core_rst_seen\) \& ~core_rst};/\1};/
HOLD_EDIT_cfg_restart  := s/^\(      cfg_hold <= {2'b00, cfg_rst_seen\) \& ~cfg_rst};/\1};/

eco2-mutants: $(addprefix eco2-mutant-,$(HOLD_MUTANTS))
	@echo "PASS eco2 mutants: each of $(words $(HOLD_MUTANTS)) hold mutants made a reset run fail"

eco2-mutant-%: $(ECO2_DESIGN) $(CELL_MODELS) $(wildcard tests/cases/*.hex)
	$(NEED_SIMULATOR)
	@mkdir -p $(ECO2_MUTANTS)/$*
	sed "$(HOLD_EDIT_$*)" $(ECO2_CLKRST) > $(ECO2_MUTANTS)/$*/vqd_clkrst.sv
	@! cmp -s $(ECO2_CLKRST) $(ECO2_MUTANTS)/$*/vqd_clkrst.sv || { echo "FAIL eco2 mutants: the $* edit no longer applies"; exit 1; }
	$(call file_list,$(ECO2_MUTANTS)/$*/files.f,$(CELL_MODELS) $(MACRO_MODELS) \
	    $(patsubst $(ECO2_CLKRST),$(ECO2_MUTANTS)/$*/vqd_clkrst.sv,$(ECO2_RTL)) $(ECO2_BENCH))
	@caught=0; \
	for run in reset_core reset_cfg; do \
	    log=$(ECO2_MUTANTS)/$*/$$run.log; \
	    if $(call SIMULATE,$(ECO2_MUTANTS)/$*/files.f,gurkha_vqd_tb,+test=$$run) > $$log 2>&1; then \
	        echo "$* test=$$run: passed"; \
	    elif line=$$(grep -m1 '^BENCH FAIL' $$log); then \
	        echo "$* test=$$run: $$line"; caught=1; \
	    else \
	        echo "$* test=$$run: ended without a BENCH FAIL line"; \
	    fi; \
	done; \
	test $$caught -eq 1 || { echo "FAIL eco2 mutants: $* was not caught"; exit 1; }

# BENCH EXPECTATIONS
# Each +inject value makes one of the bench's own expectations wrong, so its
# run on the RTL must fail with a BENCH FAIL line.
BENCH_INJECTS := stream:data stream:last control:bound control:counts control:cycles control:snapshot_clear \
    bist:bist_load bist:fail_bit bist:pin bist:set_ptr bist_load_wait:load_wait idle_full:stall idle_full:data \
    reset_core:reset_access reset_core:reset_load reset_cfg:response_reset scan_keep:kept

check-bench-cases: $(RTL_SOURCES) $(wildcard tests/cases/*.hex)
	$(NEED_SIMULATOR)
	$(call file_list,$(CHECKS)/inject/files.f,$(RTL_SOURCES))
	@failed=0; \
	for pair in $(BENCH_INJECTS); do \
	    log=$(CHECKS)/inject/$${pair/:/-}.log; \
	    if $(call SIMULATE,$(CHECKS)/inject/files.f,gurkha_vqd_tb,+test=$${pair%%:*} +inject=$${pair#*:}) > $$log 2>&1; then \
	        echo "FAIL +test=$${pair%%:*} +inject=$${pair#*:} passed"; failed=1; \
	    elif line=$$(grep -m1 '^BENCH FAIL' $$log); then \
	        echo "+inject=$${pair#*:}: $$line"; \
	    else \
	        echo "FAIL +test=$${pair%%:*} +inject=$${pair#*:} ended without a BENCH FAIL line"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0 && echo "PASS bench cases: $(words $(BENCH_INJECTS)) wrong expectations, each run failed"

# WORST PATHS
# The worst path of each timing class on the final layout, with the
# parasitics that the last whole sign-off run extracted. Each mode and corner
# is a session of its own, with setup and hold at SS and hold at FF. The
# final DEF has no rule here, so these targets never rebuild the layout.
.PHONY: report-paths report-paths-case

PATHS          := $(BUILD)/paths$(PART_DIR)
PATHS_SESSIONS := func_SS bist_SS func_FF bist_FF
PATHS_INPUTS   := $(PRODUCT)/6_final.def $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef scripts/worst_paths.tcl \
    constraints/func.sdc constraints/bist.sdc constraints/clocks.sdc constraints/ports.sdc

# $(call worst_paths,mode,corner,checks,def,output prefix)
worst_paths = MODE=$(1) CORNER=$(2) CHECKS="$(3)" DEF=$(4) SPEF=$(SIGNOFF_PARASITICS)/$(2).spef OUTPUT=$(5) $(PART_ENV) \
    openroad -exit -no_init -no_splash -threads 4 scripts/worst_paths.tcl

$(PATHS)/%.tsv: $(PATHS_INPUTS)
	@mkdir -p $(@D)
	$(call worst_paths,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(if $(filter %_SS,$*),setup hold,hold),$(PRODUCT)/6_final.def,$(PATHS)/$*) \
	    > $(PATHS)/$*.log 2>&1 || { rm -f $@; grep -v 'STA-1212' $(PATHS)/$*.log | tail -8; exit 1; }
	grep '^func\|^bist' $(PATHS)/$*.log

report-paths: $(foreach session,$(PATHS_SESSIONS),$(PATHS)/$(session).tsv) scripts/worst_paths.py
	python3 scripts/worst_paths.py $(filter %.tsv,$^) > $(PATHS)/worst_paths.txt
	cat $(PATHS)/worst_paths.txt

# The last Hadamard stage renamed out of the layout must stop the report.
report-paths-case: $(PATHS_INPUTS) tests/cases/worst_paths/no_stride16.tcl
	@mkdir -p $(PATHS)/case
	DEF=$(PRODUCT)/6_final.def OUTPUT=$(PATHS)/case/no_stride16.def \
	    openroad -exit -no_init -no_splash -threads 4 tests/cases/worst_paths/no_stride16.tcl > $(PATHS)/case/build.log 2>&1
	@$(call expect_fail,$(call worst_paths,func,SS,setup,$(PATHS)/case/no_stride16.def,$(PATHS)/case/no_stride16),\
	    $(PATHS)/case/no_stride16.log,^FAIL worst paths: hadamard_last)
	@echo "PASS worst paths case: the report failed on a layout without the last Hadamard stage"
