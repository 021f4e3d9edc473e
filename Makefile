# Forecourt-HFG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build/hfg
THREADS := 8
SYNTH_EFFORT := medium
SYNTH_LEAK_PRICE := 0.04

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS
export LIB_COPIES := $(abspath $(BUILD))/lib

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/hfg_func.sdc
SLOW_LIBS := $(sort $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
SRAM_LIBS := $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/sequential_library.tcl flow/check_constraints.tcl \
	flow/check_supply.tcl $(FUNC_SDC)

include tools/tools.mk
include flow/backend.mk
include flow/views_sdc.mk
include flow/views_lib.mk
include flow/floorplan_image.mk
include scripts/checks.mk

.PHONY: all ci synth floorplan scan pdn global-place stitch spares place reports image eqcheck early \
	check-floorplan signoff-ci signoff model clean FORCE

all: place reports image

# Rewrite a stage's stamp only when the content of its inputs changes, so that a stage runs
# again for a changed file and not for a touched one.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS) effort $(SYNTH_EFFORT) leak $(SYNTH_LEAK_PRICE)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# synthesis
$(BUILD)/synth.stamp: $(RTL) tools/synth.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(stamp)
$(BUILD)/synth/hfg.v: $(BUILD)/synth.stamp
	@echo "flow: synthesis"
	$(call synthesize,$(BUILD)/synth)
synth: $(BUILD)/synth/hfg.v

# floorplan: core, macros, taps and pins
$(BUILD)/floorplan.stamp: $(BUILD)/synth/hfg.v $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl FORCE
	$(stamp)
$(BUILD)/1_floorplan.def: $(BUILD)/floorplan.stamp
	@echo "flow: floorplan"
	$(call layout,flow/floorplan.tcl,$(BUILD)/1_floorplan,NETLIST=$(BUILD)/synth/hfg.v SDC=$(FUNC_SDC))
floorplan: $(BUILD)/1_floorplan.def

# scan flops in place of the plain ones
$(BUILD)/scan.stamp: $(BUILD)/1_floorplan.def $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(stamp)
$(BUILD)/2_scan.def: $(BUILD)/scan.stamp
	@echo "flow: scan flop swap"
	$(call layout,flow/scan_swap.tcl,$(BUILD)/2_scan,DB_IN=$(BUILD)/1_floorplan.odb SDC=$(FUNC_SDC))
scan: $(BUILD)/2_scan.def

# power grid
$(BUILD)/pdn.stamp: $(BUILD)/2_scan.def $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(stamp)
$(BUILD)/3_pdn.def: $(BUILD)/pdn.stamp
	@echo "flow: power grid"
	$(call layout,flow/pdn.tcl,$(BUILD)/3_pdn,DB_IN=$(BUILD)/2_scan.odb SDC=$(FUNC_SDC))
pdn: $(BUILD)/3_pdn.def

# global placement with timing
$(BUILD)/gpl.stamp: $(BUILD)/3_pdn.def $(FLOW_COMMON) flow/global_place.tcl FORCE
	$(stamp)
$(BUILD)/4_gpl.def: $(BUILD)/gpl.stamp
	@echo "flow: global placement"
	$(call layout,flow/global_place.tcl,$(BUILD)/4_gpl,DB_IN=$(BUILD)/3_pdn.odb SDC=$(FUNC_SDC))
global-place: $(BUILD)/4_gpl.def

# scan chains stitched by location
$(BUILD)/stitch.stamp: $(BUILD)/4_gpl.def $(FLOW_COMMON) flow/scan_stitch.tcl FORCE
	$(stamp)
$(BUILD)/5_stitch.def: $(BUILD)/stitch.stamp
	@echo "flow: scan chains"
	$(call layout,flow/scan_stitch.tcl,$(BUILD)/5_stitch,DB_IN=$(BUILD)/4_gpl.odb SDC=$(FUNC_SDC))
stitch: $(BUILD)/5_stitch.def

# spare cells for metal-only ECOs, in clusters where the placed logic is
$(BUILD)/spares.stamp: $(BUILD)/5_stitch.def $(FLOW_COMMON) flow/spares.tcl FORCE
	$(stamp)
$(BUILD)/5_spares.def: $(BUILD)/spares.stamp
	@echo "flow: spare cells"
	$(call layout,flow/spares.tcl,$(BUILD)/5_spares,DB_IN=$(BUILD)/5_stitch.odb SDC=$(FUNC_SDC))
	@grep '^spares:' $(BUILD)/5_spares.log
spares: $(BUILD)/5_spares.def

# repair and detailed placement
$(BUILD)/place.stamp: $(BUILD)/5_spares.def $(FLOW_COMMON) flow/detail_place.tcl FORCE
	$(stamp)
$(BUILD)/6_place.def: $(BUILD)/place.stamp
	@echo "flow: detailed placement"
	$(call layout,flow/detail_place.tcl,$(BUILD)/6_place,DB_IN=$(BUILD)/5_spares.odb SDC=$(FUNC_SDC))
place: $(BUILD)/6_place.def

# timing, cell and congestion reports of the placed design
$(BUILD)/reports.stamp: $(BUILD)/6_place.def $(FLOW_COMMON) flow/report.tcl FORCE
	$(stamp)
$(BUILD)/reports/timing_summary.rpt: $(BUILD)/reports.stamp
	@echo "flow: placement reports"
	$(call layout,flow/report.tcl,$(BUILD)/reports/report,DB_IN=$(BUILD)/6_place.odb SDC=$(FUNC_SDC) REPORTS=$(BUILD)/reports)
	@cat $(BUILD)/reports/timing_summary.rpt $(BUILD)/reports/timing_groups.rpt $(BUILD)/reports/cells.rpt
reports: $(BUILD)/reports/timing_summary.rpt

# layout picture
$(BUILD)/6_place.png: $(BUILD)/6_place.def flow/image.tcl
	@echo "flow: layout picture"
	@DEF=$(BUILD)/6_place.def IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1
image: $(BUILD)/6_place.png

# equivalence of the stitched netlist with the RTL
$(BUILD)/eqcheck.stamp: $(BUILD)/6_place.def $(BUILD)/synth/hfg.v $(RTL) tools/eqcheck_job.yaml FORCE
	$(stamp)
$(BUILD)/eqcheck/passed: $(BUILD)/eqcheck.stamp
	@echo "flow: equivalence of the stitched netlist with the RTL"
	$(call prove,$(BUILD)/6_place.v,$(BUILD)/eqcheck)
	touch $@
eqcheck: $(BUILD)/eqcheck/passed

# constraints and taps of the placed design, judged by the sign-off command
early: $(BUILD)/6_place.def
	signoff run signoff/hfg.toml --early $(BUILD)/6_place.def --out $(BUILD)/signoff-early -j $(THREADS)

# floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/6_place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/6_place.def --chains $(BUILD)/5_stitch.chains \
		--settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

# sign-off groups that need the sources only
signoff-ci:
	signoff run signoff/hfg.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci -j $(THREADS)

ci: signoff-ci place eqcheck early check-floorplan

# The whole sign-off: every stage to GDS and the hand-off views, the sign-off command and the
# project's own checks. The checks run after a failed verdict too, and the target fails if either did.
# After a change that moves the main figures, give SIGNOFF_ARGS=--record and commit runs/signoff.csv.
SIGNOFF_ARGS :=
signoff: gds views backend-images
	status=0; \
	signoff run signoff/hfg.toml --out $(BUILD)/signoff -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff.log || status=1; \
	$(MAKE) sdc-readback || status=1; \
	$(MAKE) liberty-readback || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)
