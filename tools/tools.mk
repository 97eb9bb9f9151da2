GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY   ?= poppy
THREADS ?= 8

# SYNTHESIS
# $(call SYNTHESIZE,netlist,stages folder,sdc,sources)
SYNTHESIZE = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4)
# $(call SYNTH_SUMMARY,log): the cell count and the estimated slack
SYNTH_SUMMARY = grep -E "FLOW-040|worst slack" $(1) || true

# LAYOUT
# The stock flow's stages run on the router's own binary. DFFHQx4 goes on the
# command line because the platform overwrites DONT_USE_CELLS.
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call LAYOUT_SCRIPT,script,VARIABLE=value ..): a Tcl script of OpenROAD commands
LAYOUT_SCRIPT = env $(2) $(LAYPNR) -exit -no_init -threads $(THREADS) $(1)

# EQUIVALENCE
# $(call REFERENCE,reference,sources,options): the RTL as the reference, scan outputs off
REFERENCE = $(GATESYN) ref --top gurkha_vqd --remove-port scan_out $(3) -o $(1) $(2)
# $(call PROVE,job file), with the job written by EQUIVALENCE_JOB
EQUIVALENCE_JOB = tools/equivalence_job.sh
PROVE = $(EQCHECK) --config $(1)

# SIMULATION
# $(call SIMULATE,file list,top,plusargs): compiles and runs at once, in four
# states; netlists run with the cells' specify blocks off.
SIMULATE = $(POPPY) sim -f $(1) --top $(2) --seed 1 -nospecify $(3)
# $(call RANDOM_START,seed,module): that module starts from random values
RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
