# Singaraja-HDR build
# Run from the repository root. Every product goes under build/, one folder
# for each level. "make" rebuilds all that the checkout can build.

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
BUILD = build
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# Memory list of the release
MEMORY_LIST = $(BUILD)/common/memories.mk
WITHDRAWN_MACROS = fakeram_256x128
-include $(MEMORY_LIST)
include flow/common/platform.mk

$(MEMORY_LIST): scripts/memories.tcl
	tclsh scripts/memories.tcl $(FLOW_HOME)/platforms/asap7 $@ $(WITHDRAWN_MACROS)

.PHONY: memories
memories: $(MEMORY_LIST)

# ---------------------------------------------------------------------------
# Lane

LANE = $(BUILD)/hdr_lane
LANE_CONFIG = flow/hdr_lane/config.mk
LANE_SDC = flow/hdr_lane/hdr_lane_func.sdc
LANE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hdr_lane.json"))["files"]))')
LANE_RESULTS = $(LANE)/results
LANE_FLOORPLAN_SCRIPTS = flow/hdr_lane/macros.tcl flow/hdr_lane/pins.tcl flow/hdr_lane/pdn.tcl \
  flow/common/tapcell.tcl flow/common/scan_swap.tcl
LANE_PLACE_SCRIPTS = flow/common/scan_stitch.tcl

# Synthesis
$(LANE)/synth/hdr_lane.v: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl $(MEMORY_LIST)
	$(call synthesize,hdr_lane,$(LANE)/synth,$(LANE_SDC),$(LANE_RTL),)
	tclsh scripts/check_vt_mix.tcl $@

.PHONY: lane-synth
lane-synth: $(LANE)/synth/hdr_lane.v

# Cell counts at both search widths, for the choice of SAD_WIDTH
$(LANE)/count_sad%/hdr_lane.v: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl $(MEMORY_LIST)
	$(call synthesize,hdr_lane,$(LANE)/count_sad$*,$(LANE_SDC),$(LANE_RTL),SAD_WIDTH=$*)

.PHONY: lane-count
lane-count: $(LANE)/count_sad32/hdr_lane.v $(LANE)/count_sad48/hdr_lane.v
	@for width in 32 48; do \
	  echo "SAD_WIDTH $$width: $$(sed -n 's/^Note: \[FLOW-040\] \([0-9]*\) cells, \([0-9]*\) of them registers, area \([0-9.]*\).*/\1 cells, \2 registers, area \3 um2/p' \
	    $(LANE)/count_sad$$width/synth.log), $$(cat $(LANE)/count_sad$$width/runtime.txt)"; \
	done

# Floorplan: netlist into the database, then floorplan, macros, taps, grid
$(LANE_RESULTS)/1_synth.odb: $(LANE)/synth/hdr_lane.v $(LANE_CONFIG) flow/common/platform.mk
	mkdir -p $(LANE_RESULTS)
	cp $(LANE)/synth/hdr_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(call layout,$(LANE_CONFIG),$(LANE),$(LAYOUT_THREADS),do-1_synth)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(LANE_FLOORPLAN_SCRIPTS)
	$(call layout,$(LANE_CONFIG),$(LANE),$(LAYOUT_THREADS),do-floorplan)
	$(call write_def,$@,$(LANE_RESULTS)/2_floorplan.def)

.PHONY: lane-floorplan
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

# Global placement, timing-driven, then legal places
$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_PLACE_SCRIPTS)
	$(call layout,$(LANE_CONFIG),$(LANE),$(PLACE_THREADS),do-place)
	$(call write_def,$(LANE_RESULTS)/3_3_place_gp.odb,$(LANE_RESULTS)/3_3_place_gp.def)
	$(call write_def,$@,$(LANE_RESULTS)/3_place.def)

$(LANE)/reports/place_timing.txt: $(LANE_RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(call layout_script,$(LANE_CONFIG),$(LANE),flow/common/report_timing.tcl,place_timing)
	cat $(LANE)/reports/place_timing_summary.txt

# Gate of the placed lane: constraints whole, places legal, supplies joined
$(LANE)/reports/check_layout.log: $(LANE_RESULTS)/3_place.odb flow/common/check_layout.tcl
	$(call layout_script,$(LANE_CONFIG),$(LANE),flow/common/check_layout.tcl,check_layout)
	grep "check_layout:" $(LANE)/logs/check_layout.log | tee $@

.PHONY: lane-place
lane-place: $(LANE)/reports/place_timing.txt $(LANE)/reports/check_layout.log

# Equivalence of the placed netlist with the RTL
$(LANE_RESULTS)/3_place.v: $(LANE_RESULTS)/3_place.odb flow/common/write_netlist.tcl
	$(call write_netlist,$<,$@,$(LANE)/equivalence/3_place_no_scan_out.v)

.PHONY: lane-equiv
lane-equiv: $(LANE_RESULTS)/3_place.v
	$(call equivalence,hdr_lane,$(LANE)/equivalence/run,$(LANE_RTL),$(LANE)/equivalence/3_place_no_scan_out.v,$(LANE)/synth/stages)

# Picture of the placed lane, cut to 16 colours to stay small
doc/images/hdr_lane_placed.png: $(LANE_RESULTS)/3_place.odb flow/common/image.tcl
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LANE_RESULTS)/3_place.def IMAGE=$(LANE)/reports/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(LANE)/logs/image.log 2>&1
	convert $(LANE)/reports/placed.png -colors 16 $@

.PHONY: lane-image
lane-image: doc/images/hdr_lane_placed.png

# Checks of the placed lane
.PHONY: lane-check
lane-check: $(LANE_RESULTS)/3_place.odb
	LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  CHECK_ARGS="$(LANE_RESULTS)/3_place.def flow/hdr_lane/floorplan_targets.tcl $(LANE_CONFIG)" \
	  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl
	tclsh scripts/check_vt_mix.tcl $(LANE_RESULTS)/3_place.def

LANE_SIGNOFF ?= signoff/hdr_lane.toml

.PHONY: lane-early
lane-early: $(LANE_RESULTS)/3_place.odb
	signoff run $(LANE_SIGNOFF) --early $(LANE_RESULTS)/3_place.def

# ---------------------------------------------------------------------------
# Four-state check: no control output unknown after each reset

TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hdr_top.json"))["files"]))')
SIM_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_128x64.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: xcheck
xcheck:
	$(call four_state,hdr_top_xcheck_tb,$(TOP_RTL) $(SIM_MODELS) tests/hdr_top_xcheck_tb.sv,$(BUILD)/xcheck/xcheck.log)

# ---------------------------------------------------------------------------
# Checks over both levels

.PHONY: check-memories
check-memories:
	tclsh scripts/check_withdrawn_macro.tcl -macro $(WITHDRAWN_MACROS) \
	  $(wildcard $(BUILD)/hdr_lane/synth $(BUILD)/hdr_lane/results $(BUILD)/hdr_top/synth $(BUILD)/hdr_top/results)

# What CI runs on every landing, and what a clean checkout builds
.PHONY: lane-ci
lane-ci: lane-place lane-check lane-equiv lane-early

.PHONY: all
all: lane-ci lane-image check-memories

.PHONY: clean
clean:
	rm -rf $(BUILD)/hdr_lane $(BUILD)/common
