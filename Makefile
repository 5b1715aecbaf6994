# Timer expiry engine build

include tools/tools.mk

SHELL := /bin/bash
BUILD := build
PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM
PYTHON_EXE ?= python3

.PHONY: all ci pictures lint synth place views early check-floorplan signoff-design handoff FORCE
.DELETE_ON_ERROR:

all: place

# Slow corner libraries: cells by threshold, low first, then macros
CELL_LIBS := $(foreach vt,LVT RVT, \
	$(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SLICE_VIEWS := $(BUILD)/tmr_slice/views
MACRO_LIBS_tmr_slice := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeregfile_128x64.lib
MACRO_LIBS_tmr_top := $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeregfile_128x64.lib $(SLICE_VIEWS)/tmr_slice_ss.lib
MACRO_LEFS_tmr_slice :=
# Views that the stages timed at the fast corner too read, and the slice's insertion delay for the top's tree
CORNER_VIEWS_tmr_slice :=
CORNER_VIEWS_tmr_top := $(SLICE_VIEWS)/tmr_slice_ff.lib
TREE_INPUTS_tmr_slice :=
TREE_INPUTS_tmr_top := $(SLICE_VIEWS)/tmr_slice_latency_ss.txt
# Layouts for the GDS: the technology and cell LEFs, the cells' GDS, and each level's macros
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
MACRO_LEF_FILES_tmr_slice := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
MACRO_LEF_FILES_tmr_top := $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/tmr_slice.lef
MACRO_GDS_tmr_slice :=
MACRO_GDS_tmr_top := $(BUILD)/tmr_slice/final.gds
GDS_INPUTS_tmr_top := $(BUILD)/tmr_slice/final.gds
MACRO_LEFS_tmr_top := $(SLICE_VIEWS)/tmr_slice.lef
# Synchronizers stay units, so that their flops and the reset bypass are not merged into the logic around them
SYNTH_KEEP := tmr_reset_sync* tmr_sync*
BLACKBOX_tmr_slice :=
BLACKBOX_tmr_top := tmr_slice

# RTL of a block, as its design description lists it
rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
RTL_tmr_slice := $(call rtl_files,tmr_slice)
RTL_tmr_top := $(call rtl_files,tmr_top)

# Record the checksums of a stage's inputs, and touch the record only when they change
# $(1) record, $(2) input files, $(3) settings text
# A stage's inputs by content: each file's hash, the build folder named as BUILD, so that a build moved to
# another folder is not taken as changed, and the settings that the recipe passes
define checksum
	@mkdir -p $(dir $(1))
	@{ md5sum $(2) | sed 's| $(BUILD)/| BUILD/|'; echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

FLOW_COMMON := flow/common.tcl
SDC_tmr_slice := $(wildcard constraints/tmr_slice/*.sdc)
SDC_tmr_top := $(wildcard constraints/tmr_top/*.sdc)

# Synthesis, floorplan, power grid, scan swap, global placement, repair and detailed placement of one block
define block

$(BUILD)/$(1)/1_synth.sum: $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl tools/tools.mk $(MACRO_LIBS_$(1)) FORCE
	$$(call checksum,$$@,$(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl $(MACRO_LIBS_$(1)),$(CELL_LIBS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_KEEP) $(BLACKBOX_$(1)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	@echo "synthesis: $(1)"
	@$$(call synth_run,$(1),$$@,$(RTL_$(1)),constraints/$(1)/func.sdc,$(CELL_LIBS),$(MACRO_LIBS_$(1)),$(BLACKBOX_$(1)))
	@grep -E "FLOW-040|SDC-00[26]" $$(@:.v=.log) || true

$(BUILD)/$(1)/2_floorplan.sum: $(BUILD)/$(1)/1_synth.v flow/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON) $(SDC_$(1)) $(MACRO_LIBS_$(1)) $(MACRO_LEFS_$(1)) FORCE
	$$(call checksum,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/3_power_grid.sum: $(BUILD)/$(1)/2_floorplan.odb flow/power_grid.tcl flow/$(1)/power_grid.tcl $(FLOW_COMMON) FORCE
	$$(call checksum,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/4_scan.sum: $(BUILD)/$(1)/3_power_grid.odb flow/scan.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) FORCE
	$$(call checksum,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/5_global_place.sum: $(BUILD)/$(1)/4_scan.odb flow/place.tcl flow/scan_chains.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $(SDC_$(1)) FORCE
	$$(call checksum,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/6_repair.sum: $(BUILD)/$(1)/5_global_place.odb flow/repair.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $(SDC_$(1)) FORCE
	$$(call checksum,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/7_detail_place.sum: $(BUILD)/$(1)/6_repair.odb flow/detail_place.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $(SDC_$(1)) FORCE
	$$(call checksum,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/8_clock_tree.sum: $(BUILD)/$(1)/7_detail_place.odb flow/clock_tree.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl $(FLOW_COMMON) $(SDC_$(1)) $(CORNER_VIEWS_$(1)) $(TREE_INPUTS_$(1)) FORCE
	$$(call checksum,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/9_route.sum: $(BUILD)/$(1)/8_clock_tree.odb flow/route.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(FLOW_COMMON) $(SDC_$(1)) $(CORNER_VIEWS_$(1)) FORCE
	$$(call checksum,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/9_eco.sum: $(BUILD)/$(1)/9_route.odb flow/eco.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) $(SDC_$(1)) $(CORNER_VIEWS_$(1)) FORCE
	$$(call checksum,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/10_final.sum: $(BUILD)/$(1)/9_eco.odb flow/finish.tcl flow/$(1)/setup.tcl $(FLOW_COMMON) FORCE
	$$(call checksum,$$@,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/2_floorplan.odb: STAGE = floorplan
$(BUILD)/$(1)/3_power_grid.odb: STAGE = power_grid
$(BUILD)/$(1)/4_scan.odb: STAGE = scan
$(BUILD)/$(1)/5_global_place.odb: STAGE = place
$(BUILD)/$(1)/6_repair.odb: STAGE = repair
$(BUILD)/$(1)/7_detail_place.odb: STAGE = detail_place
$(BUILD)/$(1)/8_clock_tree.odb: STAGE = clock_tree
$(BUILD)/$(1)/9_route.odb: STAGE = route
$(BUILD)/$(1)/9_eco.odb: STAGE = eco
$(BUILD)/$(1)/10_final.odb: STAGE = finish

$(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.sum
	@echo "$$(STAGE): $(1)"
	@FLOW_DESIGN=$(1) FLOW_BUILD=$(BUILD)/$(1) $$(call pnr_run,flow/$$(STAGE).tcl,$(BUILD)/$(1)/$$*)
	@grep -h "figures: [0-9]" $(BUILD)/$(1)/$$*.log || true

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/7_detail_place.odb
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/10_final.odb

# The GDS: the routed DEF streamed with the cells' own layouts
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/10_final.odb scripts/gds_merge.py $(GDS_INPUTS_$(1))
	@echo "gds: $(1)"
	@$(PYTHON_EXE) scripts/gds_merge.py $$< $$@ $(1) $(PLATFORM)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF_FILES_$(1)) --gds $(CELL_GDS) $(MACRO_GDS_$(1)) > $$(@:.gds=.gds.log) 2>&1 \
		|| { tail -20 $$(@:.gds=.gds.log); exit 1; }
	@tail -1 $$(@:.gds=.gds.log)

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/3_power_grid.odb
place-$(1): $(BUILD)/$(1)/placed.def
cts-$(1): $(BUILD)/$(1)/8_clock_tree.odb
route-$(1): $(BUILD)/$(1)/9_route.odb
final-$(1): $(BUILD)/$(1)/final.gds

early-$(1): $(BUILD)/$(1)/placed.def
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/placed.def --out $(BUILD)/signoff-early/$(1)

check-floorplan-$(1): $(BUILD)/$(1)/placed.def
	@set -o pipefail; for stage in 4_scan 7_detail_place; do \
		FLOW_CHECK_STAGE=$$$$stage FLOW_DESIGN=$(1) FLOW_BUILD=$(BUILD)/$(1) $(PNR_RUN_SCRIPT) scripts/check_floorplan.tcl \
			| grep '^check:' || exit 1; \
	done

signoff-design-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench

lint-$(1): $(BUILD)/lint/cells.sv
	$(LINT) $(BUILD)/lint/cells.sv $(RTL_$(1)) macros/*.sv --top-module $(1)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) early-$(1) check-floorplan-$(1) signoff-design-$(1) lint-$(1)
endef

$(foreach name,tmr_slice tmr_top,$(eval $(call block,$(name))))

# Port-only stand-in for the kit's clock gate, which has no model
$(BUILD)/lint/cells.sv:
	@mkdir -p $(@D)
	@printf '%s\n' '/* verilator lint_off UNUSEDSIGNAL */' \
		'module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
		'  assign GCLK = CLK;' 'endmodule' > $@

# Abstract and timing view of the routed slice for the top
$(SLICE_VIEWS)/views.sum: $(BUILD)/tmr_slice/10_final.odb flow/views.tcl $(FLOW_COMMON) $(SDC_tmr_slice) FORCE
	$(call checksum,$@,$(filter-out FORCE,$^))

# Each corner's view is written in a session of its own, so that no corner's delays leak into another's
$(SLICE_VIEWS)/tmr_slice_ss.lib $(SLICE_VIEWS)/tmr_slice_tt.lib $(SLICE_VIEWS)/tmr_slice_ff.lib $(SLICE_VIEWS)/tmr_slice.lef $(SLICE_VIEWS)/tmr_slice_latency_ss.txt &: $(SLICE_VIEWS)/views.sum
	@for corner in SS TT FF; do \
		echo "views: tmr_slice $$corner"; \
		FLOW_CORNER=$$corner FLOW_DESIGN=tmr_slice FLOW_BUILD=$(BUILD)/tmr_slice $(call pnr_run,flow/views.tcl,$(SLICE_VIEWS)/views_$$corner); \
	done

views: $(SLICE_VIEWS)/tmr_slice_ss.lib

synth: synth-tmr_slice synth-tmr_top
place: place-tmr_slice place-tmr_top
early: early-tmr_slice early-tmr_top
check-floorplan: check-floorplan-tmr_slice check-floorplan-tmr_top
lint: lint-tmr_slice lint-tmr_top
signoff-design: signoff-design-tmr_slice signoff-design-tmr_top

# Checks that CI runs on every landing
ci:
	bash scripts/ci.sh

# Abstract and timing views of the routed top, the slices by their views, one corner a session as for the slice
TOP_VIEWS := $(BUILD)/tmr_top/views

$(TOP_VIEWS)/views.sum: $(BUILD)/tmr_top/10_final.odb scripts/top_views.tcl flow/tmr_top/setup.tcl $(FLOW_COMMON) $(SDC_tmr_top) \
		$(SLICE_VIEWS)/tmr_slice_ss.lib $(SLICE_VIEWS)/tmr_slice_tt.lib $(SLICE_VIEWS)/tmr_slice_ff.lib FORCE
	$(call checksum,$@,$(filter-out FORCE,$^))

$(TOP_VIEWS)/tmr_top_ss.lib $(TOP_VIEWS)/tmr_top_tt.lib $(TOP_VIEWS)/tmr_top_ff.lib $(TOP_VIEWS)/tmr_top.lef &: $(TOP_VIEWS)/views.sum
	@for corner in SS TT FF; do \
		echo "views: tmr_top $$corner"; \
		FLOW_CORNER=$$corner FLOW_DESIGN=tmr_top FLOW_BUILD=$(BUILD)/tmr_top $(call pnr_run,scripts/top_views.tcl,$(TOP_VIEWS)/views_$$corner); \
	done

# The hand-off views of both levels in one folder: GDS, LEF, Liberty at each corner, netlist, DEF, extracted
# wires at each corner, and stand-alone constraints of each mode
HANDOFF := $(BUILD)/handoff
SPEF_NOTE := ASAP7 has one RC rule set (rcx_patterns.rules): the SS (max RC), TT and FF (min RC) files hold the same extraction of the final layout
handoff: $(BUILD)/tmr_slice/final.gds $(BUILD)/tmr_top/final.gds $(SLICE_VIEWS)/tmr_slice_ss.lib $(TOP_VIEWS)/tmr_top_ss.lib
	@rm -rf $(HANDOFF)
	@for block in tmr_slice tmr_top; do \
		echo "handoff: $$block"; \
		out=$(HANDOFF)/$$block; \
		mkdir -p $$out; \
		cp $(BUILD)/$$block/final.gds $$out/$$block.gds; \
		cp $(BUILD)/$$block/final.v $$out/$$block.v; \
		cp $(BUILD)/$$block/final.def $$out/$$block.def; \
		cp $(BUILD)/$$block/views/$$block.lef $(BUILD)/$$block/views/$${block}_{ss,tt,ff}.lib $$out/; \
		for corner in ss tt ff; do \
			sed '/^\*L_UNIT/a // $(SPEF_NOTE)' $(BUILD)/$$block/final.spef > $$out/$${block}_$$corner.spef; \
		done; \
		for mode in func shift bist; do \
			HANDOFF_MODE=$$mode HANDOFF_OUT=$$out/$${block}_$$mode.sdc FLOW_DESIGN=$$block FLOW_BUILD=$(BUILD)/$$block \
				$(call pnr_run,scripts/handoff_sdc.tcl,$(BUILD)/$$block/views/handoff_$$mode); \
			grep -h "^handoff_sdc: $$block $$mode" $(BUILD)/$$block/views/handoff_$$mode.log; \
		done; \
	done
	@ls -l $(HANDOFF)/*/

# Read the hand-off views back in a fresh timing session, and judge the top's port paths at SS
HANDOFF_REPORTS := $(BUILD)/handoff_check
handoff-check: handoff
	@mkdir -p $(HANDOFF_REPORTS)
	@HANDOFF_DIR=$(HANDOFF) HANDOFF_REPORTS=$(HANDOFF_REPORTS) $(PNR_RUN_SCRIPT) scripts/handoff_check.tcl > $(HANDOFF_REPORTS)/check.log 2>&1 \
		|| { grep '^check:' $(HANDOFF_REPORTS)/check.log; tail -20 $(HANDOFF_REPORTS)/check.log; exit 1; }
	@grep '^check:' $(HANDOFF_REPORTS)/check.log
	@grep -q '^check: PASS' $(HANDOFF_REPORTS)/check.log

.PHONY: handoff-check

# Pictures of the routed levels for the records
pictures: $(BUILD)/tmr_slice/final.def $(BUILD)/tmr_top/final.def
	@mkdir -p runs/layout
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=1.2 PICTURE_BLOCK=tmr_top PICTURE_OUT=runs/layout/tmr_top.png \
		openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/picture_top.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.6 PICTURE_BLOCK=tmr_slice PICTURE_OUT=runs/layout/tmr_slice.png \
		openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/picture_slice.log 2>&1

# The top's bump feed points for sign-off, from the straps that the power grid put under the bumps
signoff/tmr_top.bumps.toml: $(BUILD)/tmr_top/3_power_grid.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/tmr_top/3_power_grid.def $@

bumps: signoff/tmr_top.bumps.toml

# Checks of the project's own on the final netlists, beside the sign-off command
OWN := $(BUILD)/own

scan-shift: $(BUILD)/tmr_slice/final.gds $(BUILD)/tmr_top/final.gds
	bash scripts/scan_shift.sh tmr_slice $(BUILD)/tmr_slice/final.v $(OWN)/scan_slice
	bash scripts/scan_shift.sh tmr_top $(BUILD)/tmr_top/final.v $(OWN)/scan_top $(BUILD)/tmr_slice/final.v

four-state: $(BUILD)/tmr_slice/final.gds $(BUILD)/tmr_top/final.gds
	bash scripts/four_state.sh $(BUILD)/tmr_top/final.v $(BUILD)/tmr_slice/final.v $(OWN)/four_state

flat-timing: $(BUILD)/tmr_slice/final.gds $(BUILD)/tmr_top/final.gds
	PNR_RUN='$(PNR_RUN_SCRIPT)' bash scripts/flat_timing.sh $(OWN)/flat_timing

vt-share: $(BUILD)/tmr_slice/final.gds $(BUILD)/tmr_top/final.gds
	python3 scripts/vt_share.py $(BUILD)/tmr_slice/final.v $(BUILD)/tmr_top/final.v

# Equivalence of each level's final netlist with its RTL, guided by its synthesis stages
equivalence: $(BUILD)/tmr_slice/final.gds $(BUILD)/tmr_top/final.gds
	bash tools/equivalence.sh tmr_slice $(BUILD)/tmr_slice/final.v $(BUILD)/tmr_slice/stages $(OWN)/equivalence_slice
	bash tools/equivalence.sh tmr_top $(BUILD)/tmr_top/final.v $(BUILD)/tmr_top/stages $(OWN)/equivalence_top

# The routed layouts against the constraint, macro, supply, routing and slack rules of CI
check-route: $(BUILD)/tmr_slice/final.gds $(BUILD)/tmr_top/final.gds
	@set -o pipefail; for block in tmr_slice tmr_top; do \
		FLOW_DESIGN=$$block FLOW_BUILD=$(BUILD)/$$block $(PNR_RUN_SCRIPT) scripts/check_route.tcl | grep '^check:' || exit 1; \
	done

# The two 6-cycle targets, measured on the RTL over the bench's load runs
six-cycle:
	bash scripts/six_cycle.sh $(OWN)/six_cycle

# Turn label steps on the RTL while expiry credits are held back at random
label-holds:
	bash scripts/label_holds.sh $(OWN)/label_holds

# The scheduler's time against the last label after stride writes under queued grants
stride-refunds:
	bash scripts/stride_refunds.sh $(OWN)/stride_refunds

# The stride of grants picked again from the scheduler's recent picks after a stride write
stride-regrant:
	bash scripts/stride_regrant.sh $(OWN)/stride_regrant

# The top's static IR drop with the slices' current spread along their straps, after the top's sign-off run
ir-spread: $(BUILD)/tmr_top/final.gds
	bash scripts/ir_spread.sh $(OWN)/ir_spread

own-checks: scan-shift four-state flat-timing vt-share equivalence six-cycle label-holds stride-refunds stride-regrant

# Both levels from the sources to GDS, the sign-off command's whole run on each with the idle and
# partial-load power runs, then the project's own checks
signoff: $(BUILD)/tmr_slice/final.gds $(BUILD)/tmr_top/final.gds
	bash scripts/signoff.sh

.PHONY: scan-shift four-state flat-timing vt-share own-checks signoff bumps equivalence check-route six-cycle label-holds stride-refunds stride-regrant ir-spread
