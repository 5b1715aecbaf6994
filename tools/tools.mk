# Tools and their options

THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# Synthesis
SYNTH_CLOCK_GATE := ICGx2_ASAP7_75t_L
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

synth_run = SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_CELL_LIBS='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_BLACKBOX='$(7)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_KEEP='$(SYNTH_KEEP)' THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(2:.v=.log) 2>&1 || { tail -30 $(2:.v=.log); exit 1; }

# Place and route: one Tcl script a stage, a log beside its result
pnr_run = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(2).log $(1) > /dev/null 2>&1 \
	|| { tail -40 $(2).log; exit 1; }

# A script of the flow's own, run in the router's shell; its exit status counts
PNR_RUN_SCRIPT = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Lint of a block's RTL
LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM
