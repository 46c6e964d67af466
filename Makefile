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

# Speed grade: empty for the 1.1 GHz part, or 1250 for release 2.0 at
# 1.25 GHz, whose own sources, settings and build folders then take the
# place of those below (flow/grade_1250.mk)
GRADE ?=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif

# Top that the project's own checks take: release 1.2's top after its ECO
# ("vectors"), release 1.1's ("eco"), or release 1.0's routed top ("start")
ECO = $(BUILD)/hdr_top_eco
ECO_FINAL = $(ECO)/final
CHECK_TOP ?= vectors
CHECK_TOP_NAME_vectors = hdr_top_eco_vectors
CHECK_TOP_NAME_eco = hdr_top_eco
CHECK_TOP_NAME_start = hdr_top
CHECK_TOP_NAME = $(CHECK_TOP_NAME_$(CHECK_TOP))
CHECK_TOP_DIR = $(BUILD)/$(CHECK_TOP_NAME)
CHECK_TOP_FINAL = $(CHECK_TOP_DIR)/final

# Repair a routed level and report what changed
# $(call eco_route,CONFIG,BUILD_DIR)
define eco_route
	rm -f $(2)/results/5_4_eco.odb
	mkdir -p $(2)/logs
	/usr/bin/time -f "%e s, %M kB" -o $(2)/logs/5_4_eco.time \
	  $(call layout,$(1),$(2),$(ROUTE_THREADS),run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco) > /dev/null
	grep "^eco:" $(2)/logs/5_4_eco.log | tee $(2)/reports/5_4_eco.txt
	! grep -q "^eco: FAIL" $(2)/reports/5_4_eco.txt
	grep -q "^eco: after" $(2)/reports/5_4_eco.txt
	test -s $(2)/results/5_4_eco.odb
	$(call write_def,$(2)/results/5_4_eco.odb,$(2)/results/5_4_eco.def)
endef

# Finish a level from its repaired database
# $(call finish_from_eco,CONFIG,BUILD_DIR)
define finish_from_eco
	cp $(2)/results/5_4_eco.odb $(2)/results/6_1_fill.odb
	$(call layout,$(1),$(2),$(ROUTE_THREADS),do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
endef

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
LANE_PLACE_SCRIPTS = flow/common/scan_stitch.tcl flow/common/port_ties.tcl flow/hdr_lane/post_place.tcl
LANE_LAYOUT_SDC = flow/hdr_lane/hdr_lane_layout.sdc
LANE_SHIFT_SDC = flow/hdr_lane/hdr_lane_shift.sdc
LANE_FLOORPLAN_TARGETS = flow/hdr_lane/floorplan_targets.tcl
LANE_CHECK_CONFIG = $(LANE_CONFIG)
LANE_SIGNOFF_NAME = hdr_lane
LANE_IMAGE = hdr_lane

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
doc/images/$(LANE_IMAGE)_placed.png: $(LANE_RESULTS)/3_place.odb flow/common/image.tcl
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LANE_RESULTS)/3_place.def IMAGE=$(LANE)/reports/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(LANE)/logs/image.log 2>&1
	convert $(LANE)/reports/placed.png -colors 16 $@

.PHONY: lane-image
lane-image: doc/images/$(LANE_IMAGE)_placed.png

# Checks of the placed lane
.PHONY: lane-check
lane-check: $(LANE_RESULTS)/3_place.odb
	LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  CHECK_ARGS="$(LANE_RESULTS)/3_place.def $(LANE_FLOORPLAN_TARGETS) $(LANE_CHECK_CONFIG)" \
	  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl
	tclsh scripts/check_vt_mix.tcl $(LANE_RESULTS)/3_place.def

LANE_SIGNOFF ?= signoff/hdr_lane.toml

# The lane's sign-off reads the lane RTL of release 1.2's source copy, whose
# read-bound check is mended, while its layout is built from rtl/ as before
LANE_SIGNOFF_DESIGN ?= $(BUILD)/hdr_top_eco_vectors/src/designs/hdr_lane.json

.PHONY: lane-early
lane-early: $(LANE_RESULTS)/3_place.odb $(LANE_SIGNOFF_DESIGN)
	signoff run $(LANE_SIGNOFF) --early $(LANE_RESULTS)/3_place.def

# Clock tree, with the macro clock pins hung on the register tree after it
LANE_FINAL = $(LANE)/final
LANE_TREE_SCRIPTS = flow/hdr_lane/backend.mk flow/hdr_lane/post_cts.tcl flow/hdr_lane/parasitics.tcl \
  $(LANE_LAYOUT_SDC) flow/common/macro_clock_detach.tcl flow/common/macro_clock_attach.tcl

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_TREE_SCRIPTS)
	$(call layout,$(LANE_CONFIG),$(LANE),$(ROUTE_THREADS),do-cts)
	$(call write_def,$@,$(LANE_RESULTS)/4_cts.def)

$(LANE)/reports/4_cts_summary.txt: $(LANE_RESULTS)/4_cts.odb flow/common/report_stage.tcl
	REPORT_STAGE=4_cts $(call layout_script,$(LANE_CONFIG),$(LANE),flow/common/report_stage.tcl,report_4_cts)
	cat $@

.PHONY: lane-cts
lane-cts: $(LANE)/reports/4_cts_summary.txt

# Global route, with repair on its parasitics
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb
	$(call layout,$(LANE_CONFIG),$(LANE),$(ROUTE_THREADS),do-5_1_grt)
	$(call write_def,$@,$(LANE_RESULTS)/5_1_grt.def)
	grep -E "GRT-901[01]|GRT-0018" $(LANE)/logs/5_1_grt.log | tail -3 || true

# Detailed route and filler cells
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(call layout,$(LANE_CONFIG),$(LANE),$(ROUTE_THREADS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call write_def,$@,$(LANE_RESULTS)/5_route.def)
	grep -E "DRT-99(10|11)" $(LANE)/logs/5_2_route.log | tail -2 || true

.PHONY: lane-route
lane-route: $(LANE_RESULTS)/5_route.odb

# Post-route repair of setup, hold, slew and capacitance on the routed
# database, with incremental routing and extraction
$(LANE_RESULTS)/5_4_eco.odb: $(LANE_RESULTS)/5_route.odb flow/common/eco_route.tcl flow/hdr_lane/backend.mk
	$(call eco_route,$(LANE_CONFIG),$(LANE))

.PHONY: lane-eco
lane-eco: $(LANE_RESULTS)/5_4_eco.odb

# Final database, parasitics, netlist and the flow's GDS merge
# The final report reads the repaired database in place of the fill step's
# copy of the routed one, since this kit has no metal fill.
$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_4_eco.odb
	$(call finish_from_eco,$(LANE_CONFIG),$(LANE))

$(LANE)/reports/6_final_summary.txt: $(LANE_RESULTS)/6_final.odb flow/common/report_stage.tcl
	REPORT_STAGE=6_final $(call layout_script,$(LANE_CONFIG),$(LANE),flow/common/report_stage.tcl,report_6_final)
	cat $@

# Hand-off views under the names that the top reads
$(LANE_FINAL)/hdr_lane.gds: $(LANE_RESULTS)/6_final.odb
	mkdir -p $(LANE_FINAL)
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL)/hdr_lane.def
	cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL)/hdr_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_FINAL)/hdr_lane.spef
	cp $(LANE_SDC) $(LANE_FINAL)/hdr_lane.sdc
	cp $(LANE_RESULTS)/6_final.gds $@

# Abstract for the top, one corner a session
# The timing views are read from the layout constraints without the port
# drivers, so that the top's own cells are not counted twice.
LANE_VIEW_LIBS_slow = $(SLOW_LIB_FILES)
LANE_VIEW_LIBS_typical = $(TYP_LIB_FILES)
LANE_VIEW_LIBS_fast = $(FAST_LIB_FILES)
LANE_VIEW_SETTINGS = LAYOUT_DB=$(LANE_RESULTS)/6_final.odb VIEW_SPEF=$(LANE_FINAL)/hdr_lane.spef \
  VIEW_SDC=$(LANE_LAYOUT_SDC) LANE_FUNC_SDC=$(LANE_SDC)

$(LANE_FINAL)/hdr_lane_%.lib: $(LANE_FINAL)/hdr_lane.gds flow/common/write_abstract.tcl $(LANE_SDC) $(LANE_LAYOUT_SDC)
	$(call layout_run,flow/common/write_abstract.tcl,$(LANE)/logs/abstract_$*.log,$(LANE_VIEW_SETTINGS) VIEW_LIBS="$(LANE_VIEW_LIBS_$*)" VIEW_LIB=$@ VIEW_LIBRARY=hdr_lane_$*)

$(LANE_FINAL)/hdr_lane.lef: $(LANE_FINAL)/hdr_lane.gds flow/common/write_abstract.tcl
	$(call layout_run,flow/common/write_abstract.tcl,$(LANE)/logs/abstract_lef.log,LAYOUT_DB=$(LANE_RESULTS)/6_final.odb VIEW_LEF=$@)

.PHONY: lane-final
lane-final: $(LANE)/reports/6_final_summary.txt $(LANE_FINAL)/hdr_lane.gds $(LANE_FINAL)/hdr_lane.lef \
  $(foreach corner,slow typical fast,$(LANE_FINAL)/hdr_lane_$(corner).lib)

# Picture of the routed lane
doc/images/$(LANE_IMAGE)_routed.png: $(LANE_RESULTS)/6_final.odb flow/common/image.tcl
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(LANE_RESULTS)/6_final.def IMAGE=$(LANE)/reports/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/common/image.tcl > $(LANE)/logs/image_routed.log 2>&1
	convert $(LANE)/reports/routed.png -colors 16 $@

# Full sign-off of the routed lane
.PHONY: lane-signoff
lane-signoff: lane-final $(LANE_SIGNOFF_DESIGN)
	signoff run $(LANE_SIGNOFF) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD)

# Scan shift through every chain of the routed lane
# The kit cells are modelled from their typical Liberty, since the function
# of a cell is the same at every corner.
SCAN_CELL_LIBS = $(call asap7_cell_libs,TT)
SCAN_THREADS ?= 4
LANE_SCAN_DIR ?= $(LANE)/scan

.PHONY: lane-scan
lane-scan: $(LANE_FINAL)/hdr_lane.gds tests/scan_shift.py
	mkdir -p $(LANE_SCAN_DIR)
	python3 tests/scan_shift.py --netlist $(LANE_FINAL)/hdr_lane.v --layout $(LANE_FINAL)/hdr_lane.def \
	  --liberty $(SCAN_CELL_LIBS) --models $(SIM_MODELS) --build $(LANE_SCAN_DIR) --threads $(SCAN_THREADS) \
	  | tee $(LANE_SCAN_DIR)/scan_shift.txt

# ---------------------------------------------------------------------------
# Four-state check: no control output unknown after each reset

TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hdr_top.json"))["files"]))')
SIM_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_128x64.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv

# The RTL of the checked top: the patched copy for releases 1.1 and 1.2
CHECK_SRC_vectors = $(BUILD)/hdr_top_eco_vectors/src
CHECK_SRC_eco = $(ECO)/src
CHECK_SRC = $(CHECK_SRC_$(CHECK_TOP))
CHECK_RTL_vectors = $(addprefix $(CHECK_SRC_vectors)/,$(TOP_RTL))
CHECK_RTL_eco = $(addprefix $(ECO)/src/,$(TOP_RTL))
CHECK_RTL_start = $(TOP_RTL)
CHECK_RTL = $(CHECK_RTL_$(CHECK_TOP))
CHECK_SOURCES_vectors = vec-src
CHECK_SOURCES_eco = eco-src

# Release 1.2 adds a start in the last cycle of the vector request gap, and
# a core reset in a start cycle, on hdr_vectors alone
XCHECK_MORE_vectors = xcheck-vectors
XCHECK_DIR = $(BUILD)/xcheck

.PHONY: xcheck
xcheck: $(CHECK_SOURCES_$(CHECK_TOP)) $(XCHECK_MORE_$(CHECK_TOP))
	$(call four_state,hdr_top_xcheck_tb,$(CHECK_RTL) $(SIM_MODELS) tests/hdr_top_xcheck_tb.sv,$(XCHECK_DIR)/xcheck.log)

.PHONY: xcheck-vectors
xcheck-vectors: vec-src
	$(call four_state,hdr_vectors_xcheck_tb,$(CHECK_RTL_vectors) $(SIM_MODELS) tests/hdr_vectors_xcheck_tb.sv,$(BUILD)/xcheck/vectors.log)

# ---------------------------------------------------------------------------
# Top

TOP = $(BUILD)/hdr_top
TOP_CONFIG = flow/hdr_top/config.mk
TOP_SDC = flow/hdr_top/hdr_top_func.sdc
TOP_RESULTS = $(TOP)/results
TOP_SYNTH_RTL = $(filter-out rtl/lane/%,$(TOP_RTL))
TOP_FLOORPLAN_SCRIPTS = flow/hdr_top/macros.tcl flow/hdr_top/pins.tcl flow/hdr_top/pdn.tcl \
  flow/hdr_top/parasitics.tcl flow/common/tapcell.tcl flow/common/scan_swap.tcl
TOP_PLACE_SCRIPTS = flow/common/scan_stitch.tcl flow/common/port_ties.tcl flow/hdr_top/post_place.tcl
TOP_LAYOUT_SDC = flow/hdr_top/hdr_top_layout.sdc
TOP_SHIFT_SDC = flow/hdr_top/hdr_top_shift.sdc
TOP_POWER = signoff/hdr_top.power.toml
TOP_FLOORPLAN_TARGETS = flow/hdr_top/floorplan_targets.tcl
TOP_CHECK_CONFIG = $(TOP_CONFIG)
TOP_IMAGE = hdr_top
TOP_THREADS ?= 4

# Lane views that the top reads
# "final" takes the routed lane's hand-off views, and "placed" the views of
# the placed lane, written here. The placed lane's clock is ideal, as the
# top's is up to its own clock tree, and CI builds only these.
LANE_VIEWS ?= placed
TOP_LANE_VIEWS_final = $(LANE)/final
TOP_LANE_VIEWS_placed = $(TOP)/lane_views
TOP_LANE_VIEWS = $(TOP_LANE_VIEWS_$(LANE_VIEWS))
TOP_LANE_LEF = $(TOP_LANE_VIEWS)/hdr_lane.lef
TOP_LANE_SLOW_LIB = $(TOP_LANE_VIEWS)/hdr_lane_slow.lib
TOP_LANE_FILES = $(TOP_LANE_LEF) $(foreach corner,slow typical fast,$(TOP_LANE_VIEWS)/hdr_lane_$(corner).lib)
export LANE_VIEW_DIR = $(CURDIR)/$(TOP_LANE_VIEWS)

# Views of the placed lane, one corner a session
TOP_VIEW_LIBS_slow = $(SLOW_LIB_FILES)
TOP_VIEW_LIBS_typical = $(TYP_LIB_FILES)
TOP_VIEW_LIBS_fast = $(FAST_LIB_FILES)
TOP_VIEW_SETTINGS = LAYOUT_DB=$(LANE_RESULTS)/3_place.odb VIEW_SDC=$(LANE_LAYOUT_SDC) \
  LANE_FUNC_SDC=$(LANE_SDC) PLATFORM_DIR=$(ASAP7_DIR) VIEW_PARASITICS=flow/hdr_lane/parasitics.tcl

$(TOP_LANE_VIEWS_placed)/hdr_lane_%.lib: $(LANE_RESULTS)/3_place.odb flow/hdr_top/lane_views.tcl \
  $(LANE_SDC) $(LANE_LAYOUT_SDC) flow/hdr_lane/parasitics.tcl
	mkdir -p $(dir $@) $(TOP)/logs
	$(call layout_run,flow/hdr_top/lane_views.tcl,$(TOP)/logs/lane_view_$*.log,$(TOP_VIEW_SETTINGS) VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" VIEW_LIB=$@ VIEW_LIBRARY=hdr_lane_$*)

$(TOP_LANE_VIEWS_placed)/hdr_lane.lef: $(LANE_RESULTS)/3_place.odb flow/hdr_top/lane_views.tcl
	mkdir -p $(dir $@) $(TOP)/logs
	$(call layout_run,flow/hdr_top/lane_views.tcl,$(TOP)/logs/lane_view_lef.log,LAYOUT_DB=$(LANE_RESULTS)/3_place.odb VIEW_LEF=$@)

.PHONY: top-lane-views
top-lane-views: $(TOP_LANE_FILES)

# Note the choice of views, so that changing it rebuilds the top
$(TOP)/lane_views.choice: FORCE
	mkdir -p $(dir $@)
	echo $(LANE_VIEWS) | cmp -s - $@ || echo $(LANE_VIEWS) > $@

.PHONY: FORCE
FORCE:

# Synthesis, the lanes as their slow view, read last
$(TOP)/synth/hdr_top.v: private SLOW_LIB_FILES += $(TOP_LANE_SLOW_LIB)
$(TOP)/synth/hdr_top.v: $(TOP_SYNTH_RTL) $(TOP_SDC) tools/synth.tcl $(MEMORY_LIST) $(TOP_LANE_SLOW_LIB) \
  $(TOP)/lane_views.choice
	$(call synthesize,hdr_top,$(TOP)/synth,$(TOP_SDC),$(TOP_SYNTH_RTL),)
	tclsh scripts/check_vt_mix.tcl $@

.PHONY: top-synth
top-synth: $(TOP)/synth/hdr_top.v

# Floorplan: lanes and memories, pins, taps, grid, scan flop swap
$(TOP_RESULTS)/1_synth.odb: $(TOP)/synth/hdr_top.v $(TOP_CONFIG) flow/common/platform.mk $(TOP_LANE_FILES)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/hdr_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_CONFIG),$(TOP),$(TOP_THREADS),do-1_synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS)
	$(call layout,$(TOP_CONFIG),$(TOP),$(TOP_THREADS),do-floorplan)
	$(call write_def,$@,$(TOP_RESULTS)/2_floorplan.def)

.PHONY: top-floorplan
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# Supply feed points for sign-off, from the floorplan's mesh
.PHONY: top-power-sources
top-power-sources: $(TOP_RESULTS)/2_floorplan.odb flow/hdr_top/power_sources.tcl
	$(call layout_run,flow/hdr_top/power_sources.tcl,$(TOP)/logs/power_sources.log,LAYOUT_DB=$< POWER_SOURCES=$(TOP_POWER))
	grep "power_sources:" $(TOP)/logs/power_sources.log

# Scan stitching, timing-driven global placement, legal places, setup repair
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(call layout,$(TOP_CONFIG),$(TOP),$(TOP_THREADS),do-place)
	$(call write_def,$@,$(TOP_RESULTS)/3_place.def)

$(TOP)/reports/place_timing.txt: $(TOP_RESULTS)/3_place.odb flow/common/report_timing.tcl
	$(call layout_script,$(TOP_CONFIG),$(TOP),flow/common/report_timing.tcl,place_timing)
	cat $(TOP)/reports/place_timing_summary.txt

$(TOP)/reports/check_layout.log: $(TOP_RESULTS)/3_place.odb flow/common/check_layout.tcl
	$(call layout_script,$(TOP_CONFIG),$(TOP),flow/common/check_layout.tcl,check_layout)
	grep "check_layout:" $(TOP)/logs/check_layout.log | tee $@

$(TOP)/reports/place_congestion.txt: $(TOP_RESULTS)/3_place.odb flow/common/report_congestion.tcl
	$(call layout_script,$(TOP_CONFIG),$(TOP),flow/common/report_congestion.tcl,place_congestion)
	grep -E "GRT-9038|GRT-9011|GRT-0018" $(TOP)/logs/place_congestion.log | tail -3 | tee $@

.PHONY: top-place
top-place: $(TOP)/reports/place_timing.txt $(TOP)/reports/check_layout.log $(TOP)/reports/place_congestion.txt

# Picture of the placed top
doc/images/$(TOP_IMAGE)_placed.png: $(TOP_RESULTS)/3_place.odb flow/hdr_top/image.tcl
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(LAYOUT_LEFS) $(TOP_LANE_LEF)" LAYOUT_DEF=$(TOP_RESULTS)/3_place.def IMAGE=$(TOP)/reports/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/hdr_top/image.tcl > $(TOP)/logs/image.log 2>&1
	convert $(TOP)/reports/placed.png -colors 16 $@

.PHONY: top-image
top-image: doc/images/$(TOP_IMAGE)_placed.png

# Floorplan and scan check of the placed top, on the lane views in use
.PHONY: top-check
top-check: $(TOP_RESULTS)/3_place.odb
	LAYOUT_LEFS="$(LAYOUT_LEFS) $(TOP_LANE_LEF)" \
	  CHECK_ARGS="$(TOP_RESULTS)/3_place.def $(TOP_FLOORPLAN_TARGETS) $(TOP_CHECK_CONFIG)" \
	  openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

# Early sign-off of the placed top, on the lane views in use
TOP_SIGNOFF ?= signoff/hdr_top.toml

.PHONY: top-early
top-early: $(TOP_RESULTS)/3_place.odb
	signoff run $(TOP_SIGNOFF) --early $(TOP_RESULTS)/3_place.def -D lane_views=$(TOP_LANE_VIEWS) -j $(TOP_THREADS)

# Early sign-off of the synthesized top
.PHONY: top-early-synth
top-early-synth: $(TOP)/synth/hdr_top.v
	signoff run $(TOP_SIGNOFF) --early $< -D lane_views=$(TOP_LANE_VIEWS) -j $(TOP_THREADS)

# Scan shift through every chain of the routed top
# Each lane is simulated from its own routed netlist, and its chains are
# read from its own DEF.
TOP_FINAL = $(TOP)/final
TOP_SCAN_DIR ?= $(CHECK_TOP_DIR)/scan

.PHONY: top-scan
top-scan: $(LANE_FINAL)/hdr_lane.gds tests/scan_shift.py
	mkdir -p $(TOP_SCAN_DIR)
	python3 tests/scan_shift.py --netlist $(CHECK_TOP_FINAL)/hdr_top.v --layout $(CHECK_TOP_FINAL)/hdr_top.def \
	  --block $(LANE_FINAL)/hdr_lane.v $(LANE_FINAL)/hdr_lane.def \
	  --liberty $(SCAN_CELL_LIBS) --models $(SIM_MODELS) --build $(TOP_SCAN_DIR) --threads $(SCAN_THREADS) \
	  | tee $(TOP_SCAN_DIR)/scan_shift.txt

# Clock tree of the top, on the routed lane's views
# The lanes' clock pins are brought in early by the lanes' own insertion
# delay, and the memories' clock pins hang on the register tree after it.
TOP_TREE_SCRIPTS = flow/hdr_top/backend.mk flow/hdr_top/post_cts.tcl $(TOP_LAYOUT_SDC) \
  flow/hdr_top/memory_clock_detach.tcl flow/hdr_top/memory_clock_attach.tcl

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_TREE_SCRIPTS)
	@test "$(LANE_VIEWS)" = final || (echo "the top's clock tree needs the routed lane: LANE_VIEWS=final"; false)
	$(call layout,$(TOP_CONFIG),$(TOP),$(ROUTE_THREADS),do-cts)
	$(call write_def,$@,$(TOP_RESULTS)/4_cts.def)

$(TOP)/reports/4_cts_summary.txt: $(TOP_RESULTS)/4_cts.odb flow/common/report_stage.tcl
	REPORT_STAGE=4_cts $(call layout_script,$(TOP_CONFIG),$(TOP),flow/common/report_stage.tcl,report_4_cts)
	cat $@

.PHONY: top-cts
top-cts: $(TOP)/reports/4_cts_summary.txt

# Global route, with repair on its parasitics
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/hdr_top/fastroute.tcl flow/hdr_top/post_global_route.tcl \
  flow/common/port_buffers.tcl
	$(call layout,$(TOP_CONFIG),$(TOP),$(ROUTE_THREADS),do-5_1_grt)
	$(call write_def,$@,$(TOP_RESULTS)/5_1_grt.def)
	grep -E "GRT-901[01]|GRT-0018" $(TOP)/logs/5_1_grt.log | tail -3 || true

# Detailed route and filler cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call layout,$(TOP_CONFIG),$(TOP),$(ROUTE_THREADS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call write_def,$@,$(TOP_RESULTS)/5_route.def)
	grep -E "DRT-99(10|11)" $(TOP)/logs/5_2_route.log | tail -2 || true

.PHONY: top-route
top-route: $(TOP_RESULTS)/5_route.odb

# Post-route repair on the routed database, as for the lane
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_route.odb flow/common/eco_route.tcl flow/hdr_top/backend.mk
	$(call eco_route,$(TOP_CONFIG),$(TOP))

.PHONY: top-eco
top-eco: $(TOP_RESULTS)/5_4_eco.odb

# Final database, parasitics, netlist and the GDS merged with the lane's
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_4_eco.odb $(LANE_FINAL)/hdr_lane.gds
	$(call finish_from_eco,$(TOP_CONFIG),$(TOP))

$(TOP)/reports/6_final_summary.txt: $(TOP_RESULTS)/6_final.odb flow/common/report_stage.tcl
	REPORT_STAGE=6_final $(call layout_script,$(TOP_CONFIG),$(TOP),flow/common/report_stage.tcl,report_6_final)
	cat $@

# Hand-off files under the names that sign-off reads
$(TOP_FINAL)/hdr_top.gds: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/hdr_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/hdr_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/hdr_top.spef
	cp $(TOP_SDC) $(TOP_FINAL)/hdr_top.sdc
	cp $(TOP_RESULTS)/6_final.gds $@

.PHONY: top-final
top-final: $(TOP)/reports/6_final_summary.txt $(TOP_FINAL)/hdr_top.gds

# Picture of the routed top
doc/images/$(TOP_IMAGE)_routed.png: $(TOP_FINAL)/hdr_top.gds flow/hdr_top/image_routed.tcl
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(LAYOUT_LEFS) $(TOP_LANE_LEF)" LAYOUT_DEF=$(TOP_FINAL)/hdr_top.def IMAGE=$(TOP)/reports/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/hdr_top/image_routed.tcl > $(TOP)/logs/image_routed.log 2>&1
	convert $(TOP)/reports/routed.png -colors 16 $@

.PHONY: top-image-routed
top-image-routed: doc/images/$(TOP_IMAGE)_routed.png

# Overview picture of the routed top for the README: the units' cells in
# colour, the memories and the lane links, and each half of the spine
doc/images/hdr_top_overview.png: $(TOP_FINAL)/hdr_top.gds flow/hdr_top/image_overview.tcl
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(LAYOUT_LEFS) $(TOP_LANE_LEF)" LAYOUT_DEF=$(TOP_FINAL)/hdr_top.def \
	  IMAGE_WORK=$(TOP)/reports/overview IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/hdr_top/image_overview.tcl \
	  > $(TOP)/logs/image_overview.log 2>&1

.PHONY: top-image-overview
top-image-overview: doc/images/hdr_top_overview.png

# Flat clock figures and timing of the routed top with its routed lanes,
# one corner a session
TOP_FLAT_SETTINGS = FLAT_TOP_NETLIST=$(CHECK_TOP_FINAL)/hdr_top.v FLAT_TOP_SPEF=$(CHECK_TOP_FINAL)/hdr_top.spef \
  FLAT_LANE_NETLIST=$(LANE_FINAL)/hdr_lane.v FLAT_LANE_SPEF=$(LANE_FINAL)/hdr_lane.spef FLAT_SDC=$(TOP_SDC)
TOP_FLAT_LIBS_slow = $(call asap7_cell_libs,SS) $(MEMORY_LIBS)
TOP_FLAT_LIBS_fast = $(call asap7_cell_libs,FF) $(MEMORY_LIBS)

$(CHECK_TOP_DIR)/reports/flat_%.txt: $(CHECK_TOP_FINAL)/hdr_top.gds flow/hdr_top/flat_clock.tcl
	$(call layout_run,flow/hdr_top/flat_clock.tcl,$@,$(TOP_FLAT_SETTINGS) FLAT_CORNER=$* FLAT_LIBS="$(TOP_FLAT_LIBS_$*)")
	grep "^flat_clock:" $@

.PHONY: top-flat
top-flat: $(CHECK_TOP_DIR)/reports/flat_slow.txt $(CHECK_TOP_DIR)/reports/flat_fast.txt

# Full sign-off of the routed top
.PHONY: top-signoff
top-signoff: top-final
	signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_THREADS) -D lane_views=$(TOP_LANE_VIEWS) $(SIGNOFF_RECORD)

# What CI runs for the top: synthesis, placement, the floorplan check and
# the early sign-off of the placed DEF, some three minutes once the lane is
# placed
.PHONY: top-ci
top-ci: top-place top-check top-early

.PHONY: top-clean
top-clean:
	rm -rf $(TOP)

# ---------------------------------------------------------------------------
# Release 1.1: the error cause register as a functional ECO on the routed top
# The frozen RTL and scripts above still build release 1.0's routed top,
# which is the ECO's start. The patches in eco/ change a copy of the RTL,
# bench and design description under build/, which synthesis reads to give
# the new gates and sign-off reads as the design.

ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/error_cause_bench.patch eco/error_cause_rtl.patch
ECO_DESIGN = $(ECO_SRC)/designs/hdr_top.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SYNTH_RTL = $(filter-out $(ECO_SRC)/rtl/lane/%,$(ECO_RTL))

# Patched copy of the sources
$(ECO_DESIGN): $(ECO_PATCHES) $(TOP_RTL) designs/hdr_top.json $(wildcard tb/*.sv tb/models/*.sv) scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb designs $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch" && patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $@ --prefix $(ECO_SRC)

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

# Synthesis of the patched RTL, as for the top
$(ECO)/synth/hdr_top.v: private SLOW_LIB_FILES += $(TOP_LANE_SLOW_LIB)
$(ECO)/synth/hdr_top.v: $(ECO_DESIGN) $(TOP_SDC) tools/synth.tcl $(MEMORY_LIST) $(TOP_LANE_SLOW_LIB) \
  $(TOP)/lane_views.choice
	$(call synthesize,hdr_top,$(ECO)/synth,$(TOP_SDC),$(ECO_SYNTH_RTL),)
	tclsh scripts/check_vt_mix.tcl $@

.PHONY: eco-synth
eco-synth: $(ECO)/synth/hdr_top.v

# Error causes crossing around resets: launches swept against short AHB and
# core resets over the clock phases, on the patched registers and handshake
# of the checked top's release
CAUSE_RACE_DIR = $(BUILD)/cause_race
CAUSE_RACE_ARGS =

.PHONY: cause-race
cause-race: $(CHECK_SOURCES_$(CHECK_TOP)) tests/cause_race_tb.sv tests/cause_race_sync.sv tests/run_cause_race.sh
	BUILD_DIR=$(CAUSE_RACE_DIR) RTL_DIR=$(CHECK_SRC)/rtl sh tests/run_cause_race.sh $(CAUSE_RACE_ARGS) > $(CAUSE_RACE_DIR).log 2>&1 || \
	  (tail -20 $(CAUSE_RACE_DIR).log; false)
	grep -v "^- " $(CAUSE_RACE_DIR).log | tail -8

# Re-arm counts from zero to the chosen one against the same race: every
# count that holds launches for less than the need must fail, the chosen one
# must pass
CAUSE_RACE_COUNTS_DIR = $(BUILD)/cause_race_counts
CAUSE_RACE_PERIOD_PS = 909

.PHONY: cause-race-counts
cause-race-counts: $(CHECK_SOURCES_$(CHECK_TOP)) tests/cause_race_tb.sv tests/cause_race_sync.sv \
  tests/run_cause_race.sh tests/run_cause_race_counts.sh
	BUILD_DIR=$(CAUSE_RACE_COUNTS_DIR) RTL_DIR=$(CHECK_SRC)/rtl PERIOD_PS=$(CAUSE_RACE_PERIOD_PS) JOBS=4 \
	  sh tests/run_cause_race_counts.sh > $(CAUSE_RACE_COUNTS_DIR).log 2>&1 || \
	  (tail -30 $(CAUSE_RACE_COUNTS_DIR).log; false)
	grep -v "^count .*: exit" $(CAUSE_RACE_COUNTS_DIR).log

# Start: the routed top of release 1.0, with its layout constraints
ECO_RESULTS = $(ECO)/results

$(ECO_RESULTS)/5_0_start.odb: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS) $(ECO)/logs $(ECO)/reports
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_0_start.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $< $@

# Patch: the new registers and their cones, and the read data joined to
# the old read mux
$(ECO)/patch/patch.tsv: $(ECO)/synth/hdr_top.v $(TOP_FINAL)/hdr_top.gds scripts/eco_patch.py
	mkdir -p $(dir $@)
	python3 scripts/eco_patch.py --new $< --start $(TOP_FINAL)/hdr_top.v --output $@ | tee $(ECO)/patch/patch.log

# The ECO on the routed database: cells, scan, placement in freed fill,
# repair, incremental routing and fill. Hold on the new paths is repaired
# with 15 ps in hand, as in the flow, since sign-off reads a routed block's
# hold a few ps worse than the flow's own extraction.
ECO_HOLD_AIM = 15

$(ECO_RESULTS)/5_5_eco.odb: $(ECO_RESULTS)/5_0_start.odb $(ECO)/patch/patch.tsv flow/hdr_top/eco_error_cause.tcl \
  flow/hdr_top/backend.mk
	rm -f $@
	/usr/bin/time -f "%e s, %M kB" -o $(ECO)/logs/5_5_eco.time \
	  $(call layout,$(TOP_CONFIG),$(ECO),$(ROUTE_THREADS),run RUN_SCRIPT=$(CURDIR)/flow/hdr_top/eco_error_cause.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco ECO_PATCH=$(CURDIR)/$(ECO)/patch/patch.tsv ECO_CAUSE_HOLD_MARGIN=$(ECO_HOLD_AIM)) \
	  > /dev/null || \
	  (tail -20 $(ECO)/logs/5_5_eco.log; false)
	grep "^eco:" $(ECO)/logs/5_5_eco.log | tee $(ECO)/reports/5_5_eco.txt
	test -s $@

.PHONY: eco-route
eco-route: $(ECO_RESULTS)/5_5_eco.odb

# Final database, parasitics, netlist and GDS of release 1.1
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_5_eco.odb $(LANE_FINAL)/hdr_lane.gds
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	$(call layout,$(TOP_CONFIG),$(ECO),$(ROUTE_THREADS),do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

$(ECO_FINAL)/hdr_top.gds: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/hdr_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/hdr_top.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/hdr_top.spef
	cp $(TOP_SDC) $(ECO_FINAL)/hdr_top.sdc
	cp $(ECO_RESULTS)/6_final.gds $@

.PHONY: eco-final
eco-final: $(ECO_FINAL)/hdr_top.gds

# Picture of the spine with the ECO's cells in the colours of the viewer's
# highlight groups: registers, their logic, and the cells of repair
doc/images/hdr_top_eco.png: $(ECO_FINAL)/hdr_top.gds flow/hdr_top/image_eco.tcl
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(LAYOUT_LEFS) $(TOP_LANE_VIEWS_final)/hdr_lane.lef" LAYOUT_DEF=$(ECO_FINAL)/hdr_top.def \
	  ECO_CELLS=$(ECO)/reports/eco_cells.tsv IMAGE_WORK=$(ECO)/reports/image IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/hdr_top/image_eco.tcl \
	  > $(ECO)/logs/image_eco.log 2>&1

.PHONY: eco-image
eco-image: doc/images/hdr_top_eco.png

# ---------------------------------------------------------------------------
# Release 1.2: the vector request address as a functional ECO on release
# 1.1's routed top. The patches of release 1.2 apply after those of release
# 1.1 to another copy of the sources under build/.

VEC = $(BUILD)/hdr_top_eco_vectors
VEC_FINAL = $(VEC)/final
VEC_SRC = $(VEC)/src
VEC_PATCHES = $(ECO_PATCHES) $(wildcard eco/vector_request_bench.patch) eco/vector_request_rtl.patch \
  eco/read_bound_rtl.patch eco/read_bound_bench.patch
VEC_DESIGN = $(VEC_SRC)/designs/hdr_top.json
VEC_RTL = $(addprefix $(VEC_SRC)/,$(TOP_RTL))
VEC_SYNTH_RTL = $(filter-out $(VEC_SRC)/rtl/lane/%,$(VEC_RTL))

# Twice-patched copy of the sources, with the lane's description for the
# lane's sign-off
$(VEC_DESIGN): $(VEC_PATCHES) $(TOP_RTL) designs/hdr_top.json designs/hdr_lane.json $(wildcard tb/*.sv tb/models/*.sv) \
  scripts/eco_design.py
	rm -rf $(VEC_SRC) && mkdir -p $(VEC_SRC)
	cp -r rtl tb designs $(VEC_SRC)/
	for patch in $(VEC_PATCHES); do \
	  echo "applying $$patch" && patch -d $(VEC_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $@ --prefix $(VEC_SRC)
	python3 scripts/eco_design.py $(VEC_SRC)/designs/hdr_lane.json --prefix $(VEC_SRC)

$(VEC_SRC)/designs/hdr_lane.json: $(VEC_DESIGN) ;

.PHONY: vec-src
vec-src: $(VEC_DESIGN)

# Sign-off of release 1.1's top, on the routed lane's views
ECO_SIGNOFF ?= signoff/hdr_top_eco.toml

# Draw the mutants with seed 2, because the default draw puts none into the
# new logic and this one puts five there. The seed also draws the DRC windows.
ECO_SIGNOFF_SEED = 2

.PHONY: eco-signoff
eco-signoff: eco-final eco-src
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_THREADS) -D lane_views=$(TOP_LANE_VIEWS_final) --seed $(ECO_SIGNOFF_SEED) $(SIGNOFF_RECORD)

# Synthesis of the twice-patched RTL, as for the top
$(VEC)/synth/hdr_top.v: private SLOW_LIB_FILES += $(TOP_LANE_SLOW_LIB)
$(VEC)/synth/hdr_top.v: $(VEC_DESIGN) $(TOP_SDC) tools/synth.tcl $(MEMORY_LIST) $(TOP_LANE_SLOW_LIB) \
  $(TOP)/lane_views.choice
	$(call synthesize,hdr_top,$(VEC)/synth,$(TOP_SDC),$(VEC_SYNTH_RTL),)
	tclsh scripts/check_vt_mix.tcl $@

.PHONY: vec-synth
vec-synth: $(VEC)/synth/hdr_top.v

# Next-state bits of release 1.1's routed netlist that differ from the
# twice-patched RTL. The ECO edits exactly their cones. The plan expects
# bit 0 of the vector request gap alone, and the top's own scan outputs,
# which the chains drive and the synthesized netlist ties low.
VEC_DIFF = $(VEC)/diff

$(VEC_DIFF)/bits.txt: private SLOW_LIB_FILES += $(abspath $(TOP_LANE_SLOW_LIB))
$(VEC_DIFF)/bits.txt: $(ECO_FINAL)/hdr_top.gds $(VEC)/synth/hdr_top.v
	$(call write_netlist,$(ECO_RESULTS)/6_final.odb,$(VEC_DIFF)/start.v,$(VEC_DIFF)/start_equivalence.v)
	$(call equivalence_differences,hdr_top,$(VEC_DIFF)/run,$(VEC_SYNTH_RTL),$(VEC)/synth/hdr_top.v,$(VEC_DIFF)/start.v,clk ahb_hclk,$@)
	python3 scripts/check_differences.py $@ --registers 'u_vectors.request_gap[0]' --outputs 'scan_out[64:83]'

.PHONY: vec-diff
vec-diff: $(VEC_DIFF)/bits.txt

# The same comparison on release 1.2's routed netlist, where no register
# may differ any more
VEC_DIFF_AFTER = $(VEC)/diff_after

$(VEC_DIFF_AFTER)/bits.txt: private SLOW_LIB_FILES += $(abspath $(TOP_LANE_SLOW_LIB))
$(VEC_DIFF_AFTER)/bits.txt: $(VEC_FINAL)/hdr_top.gds $(VEC)/synth/hdr_top.v
	$(call write_netlist,$(VEC_RESULTS)/6_final.odb,$(VEC_DIFF_AFTER)/final.v,$(VEC_DIFF_AFTER)/final_equivalence.v)
	$(call equivalence_differences,hdr_top,$(VEC_DIFF_AFTER)/run,$(VEC_SYNTH_RTL),$(VEC)/synth/hdr_top.v,$(VEC_DIFF_AFTER)/final.v,clk ahb_hclk,$@)
	python3 scripts/check_differences.py $@ --outputs 'scan_out[64:83]'

.PHONY: vec-diff-after
vec-diff-after: $(VEC_DIFF_AFTER)/bits.txt

# Start: release 1.1's final, filled and signed-off top
VEC_RESULTS = $(VEC)/results

$(VEC_RESULTS)/5_0_start.odb: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(VEC_RESULTS) $(VEC)/logs $(VEC)/reports
	cp $(ECO_RESULTS)/6_final.sdc $(VEC_RESULTS)/5_0_start.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(VEC_RESULTS)/5_route.sdc
	cp $< $@

# The ECO on the routed database: the new gates beside the gap register,
# in fill taken out by name, incremental routing and fill again
$(VEC_RESULTS)/5_5_eco.odb: $(VEC_RESULTS)/5_0_start.odb $(VEC_DIFF)/bits.txt flow/hdr_top/eco_vector_request.tcl \
  flow/hdr_top/backend.mk
	rm -f $@
	/usr/bin/time -f "%e s, %M kB" -o $(VEC)/logs/5_5_eco.time \
	  $(call layout,$(TOP_CONFIG),$(VEC),$(ROUTE_THREADS),run RUN_SCRIPT=$(CURDIR)/flow/hdr_top/eco_vector_request.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco ECO_BITS=$(CURDIR)/$(VEC_DIFF)/bits.txt) > /dev/null || \
	  (tail -20 $(VEC)/logs/5_5_eco.log; false)
	grep "^eco:" $(VEC)/logs/5_5_eco.log | tee $(VEC)/reports/5_5_eco.txt
	test -s $@

.PHONY: vec-route
vec-route: $(VEC_RESULTS)/5_5_eco.odb

# Final database, parasitics, netlist and GDS of release 1.2
$(VEC_RESULTS)/6_final.odb: $(VEC_RESULTS)/5_5_eco.odb $(LANE_FINAL)/hdr_lane.gds
	cp $< $(VEC_RESULTS)/6_1_fill.odb
	$(call layout,$(TOP_CONFIG),$(VEC),$(ROUTE_THREADS),do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

$(VEC_FINAL)/hdr_top.gds: $(VEC_RESULTS)/6_final.odb
	mkdir -p $(VEC_FINAL)
	cp $(VEC_RESULTS)/6_final.def $(VEC_FINAL)/hdr_top.def
	cp $(VEC_RESULTS)/6_final.v $(VEC_FINAL)/hdr_top.v
	cp $(VEC_RESULTS)/6_final.spef $(VEC_FINAL)/hdr_top.spef
	cp $(TOP_SDC) $(VEC_FINAL)/hdr_top.sdc
	cp $(VEC_RESULTS)/6_final.gds $@

.PHONY: vec-final
vec-final: $(VEC_FINAL)/hdr_top.gds

# Picture of the spine with the new gates
doc/images/hdr_top_eco_vectors.png: $(VEC_FINAL)/hdr_top.gds flow/hdr_top/image_eco.tcl
	mkdir -p $(dir $@)
	LAYOUT_LEFS="$(LAYOUT_LEFS) $(TOP_LANE_VIEWS_final)/hdr_lane.lef" LAYOUT_DEF=$(VEC_FINAL)/hdr_top.def \
	  ECO_CELLS=$(VEC)/reports/eco_cells.tsv IMAGE_WORK=$(VEC)/reports/image IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/hdr_top/image_eco.tcl \
	  > $(VEC)/logs/image_eco.log 2>&1

.PHONY: vec-image
vec-image: doc/images/hdr_top_eco_vectors.png

# Sign-off of release 1.2's top, on the routed lane's views, with the
# default mutant draw
VEC_SIGNOFF ?= signoff/hdr_top_eco_vectors.toml

.PHONY: vec-signoff
vec-signoff: vec-final vec-src
	signoff run $(VEC_SIGNOFF) -j $(SIGNOFF_THREADS) -D lane_views=$(TOP_LANE_VIEWS_final) $(SIGNOFF_RECORD)

# Review draws of the mutants: the sign-off's default draw and seeds 1 to 8 of
# the lane, release 1.0's top and release 1.1's top, on the sources and
# benches alone, three draws at a time on four cores each. Neither make ci nor
# make signoff runs them; they take about an hour and a half on 15 cores.
REVIEW_DRAWS = $(BUILD)/review/draws
REVIEW_JOBS ?= 3
REVIEW_THREADS ?= 4

.PHONY: mutant-review
mutant-review: $(ECO_DESIGN) $(LANE_SIGNOFF_DESIGN)
	mkdir -p $(REVIEW_DRAWS)
	REVIEW_JOBS=$(REVIEW_JOBS) REVIEW_THREADS=$(REVIEW_THREADS) bash scripts/mutant_review.sh $(REVIEW_DRAWS) \
	  | tee $(BUILD)/review/mutant_review.log

# Top runs of the mutant review's findings (runs/mutant_review.rst, Findings),
# each release on its own bench. RELEASE picks 1.0 (rtl/ with tb/), 1.1 (the
# copy of make eco-src), 1.2 (that of make vec-src) or 2.0 (that of make
# GRADE=1250 grade-src, run at the grade's period). Releases 1.2 and 2.0 must
# pass, and 1.0 and 1.1 must fail at the port check's report of the stale
# vector read; the script names any other failure. Release 1.1's bench
# accesses the registers more around each frame, which moves the later frames
# in time, so its run takes seed 17 to start the same lane-row in the last
# cycle of the gap. Neither make ci nor make signoff runs it.
RELEASE ?= 1.2
BENCH_FINDINGS_1.0 = +case=top_multi +backpressure=40 +seed=5 +error=1 +wstall=100 +latency=20
BENCH_FINDINGS_1.1 = +case=top_multi +backpressure=40 +seed=17 +error=1 +wstall=100 +latency=20
BENCH_FINDINGS_1.2 = $(BENCH_FINDINGS_1.1)
BENCH_FINDINGS_SOURCE_1.0 = .
BENCH_FINDINGS_SOURCE_1.1 = $(ECO_SRC)
BENCH_FINDINGS_SOURCE_1.2 = $(VEC_SRC)
BENCH_FINDINGS_COPY_1.1 = $(ECO_DESIGN)
BENCH_FINDINGS_COPY_1.2 = $(VEC_DESIGN)

# The bench takes the first period that it is given, so release 2.0's comes
# ahead of the script's own. At 0.8 ns on release 2.0's RTL, seed 5 starts a
# lane-row at gap 1 and seed 17 does not (make GRADE=1250 gap-probe's probe).
BENCH_FINDINGS_2.0 = +period_ns=0.8 $(BENCH_FINDINGS_1.0)
BENCH_FINDINGS_SOURCE_2.0 = $(BUILD)/grade_1250/src
BENCH_FINDINGS_COPY_2.0 = bench-findings-grade-src

.PHONY: bench-findings-grade-src
bench-findings-grade-src:
	$(MAKE) GRADE=1250 grade-src

.PHONY: bench-findings
bench-findings: $(BENCH_FINDINGS_COPY_$(RELEASE))
	@test -n "$(BENCH_FINDINGS_$(RELEASE))" || (echo "RELEASE must be 1.0, 1.1, 1.2 or 2.0"; false)
	bash scripts/bench_findings.sh $(RELEASE) $(BENCH_FINDINGS_SOURCE_$(RELEASE)) $(BUILD)/bench_findings/$(RELEASE) \
	  '$(BENCH_FINDINGS_$(RELEASE))'

# ---------------------------------------------------------------------------
# Checks over both levels

CHECK_MEMORY_DIRS = $(BUILD)/hdr_lane/synth $(BUILD)/hdr_lane/results $(BUILD)/hdr_top/synth $(BUILD)/hdr_top/results \
  $(ECO)/synth $(ECO)/results

.PHONY: check-memories
check-memories:
	tclsh scripts/check_withdrawn_macro.tcl -macro $(WITHDRAWN_MACROS) $(wildcard $(CHECK_MEMORY_DIRS))

# Size account: each level synthesized with its modules kept apart, beside
# its own synthesis and its final layout

SIZE = $(BUILD)/size

$(SIZE)/hdr_lane/hdr_lane.v: export SYNTH_KEEP_MODULES = 1
$(SIZE)/hdr_lane/hdr_lane.v: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl $(MEMORY_LIST)
	$(call synthesize,hdr_lane,$(SIZE)/hdr_lane,$(LANE_SDC),$(LANE_RTL),)

$(SIZE)/hdr_top/hdr_top.v: export SYNTH_KEEP_MODULES = 1
$(SIZE)/hdr_top/hdr_top.v: private SLOW_LIB_FILES += $(TOP_LANE_SLOW_LIB)
$(SIZE)/hdr_top/hdr_top.v: $(TOP_SYNTH_RTL) $(TOP_SDC) tools/synth.tcl $(MEMORY_LIST) $(TOP_LANE_SLOW_LIB) \
  $(TOP)/lane_views.choice
	$(call synthesize,hdr_top,$(SIZE)/hdr_top,$(TOP_SDC),$(TOP_SYNTH_RTL),)

.PHONY: size-account
size-account: $(SIZE)/hdr_lane/hdr_lane.v $(SIZE)/hdr_top/hdr_top.v $(LANE)/synth/hdr_lane.v $(TOP)/synth/hdr_top.v \
  $(LANE_FINAL)/hdr_lane.gds $(TOP_FINAL)/hdr_top.gds scripts/size_account.py
	python3 scripts/size_account.py --plan hdr_lane 26000 --plan hdr_top 14000 \
	  --level hdr_lane $(SIZE)/hdr_lane/hdr_lane.v $(LANE)/synth/hdr_lane.v $(LANE_FINAL)/hdr_lane.def \
	  --level hdr_top $(SIZE)/hdr_top/hdr_top.v $(TOP)/synth/hdr_top.v $(TOP_FINAL)/hdr_top.def \
	  > $(SIZE)/size_account.rst
	cat $(SIZE)/size_account.rst

# What CI runs on every landing, and what a clean checkout builds
.PHONY: lane-ci
lane-ci: lane-place lane-check lane-equiv lane-early

.PHONY: all
all: lane-ci lane-image top-ci top-image check-memories

.PHONY: clean
clean: top-clean
	rm -rf $(BUILD)/hdr_lane $(BUILD)/common $(BUILD)/handoff $(BUILD)/size $(BUILD)/top_ir $(BUILD)/times

# Checks of every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------------------
# Checks across the hierarchy
# Flat timing and the flat clock tree of the top with its four lanes, one
# session a corner and mode, each on one thread (make -j4 runs four). The
# inputs come from each level's sign-off layout and parasitics ("signoff"),
# or from the flow's final files ("flow", one extraction for every corner).
# In a SPEF name, CORNER stands for SS, TT or FF.

FLAT_BUILD ?= $(BUILD)/flat_timing
FLAT_FROM ?= signoff
FLAT_LANE_NETLIST_signoff = $(BUILD)/signoff/$(LANE_SIGNOFF_NAME)/layout/final.v
FLAT_LANE_SPEF_signoff = $(BUILD)/signoff/$(LANE_SIGNOFF_NAME)/parasitics/CORNER.spef
FLAT_TOP_NETLIST_signoff = $(BUILD)/signoff/$(CHECK_TOP_NAME)/layout/final.v
FLAT_TOP_SPEF_signoff = $(BUILD)/signoff/$(CHECK_TOP_NAME)/parasitics/CORNER.spef
FLAT_LANE_NETLIST_flow = $(LANE_FINAL)/hdr_lane.v
FLAT_LANE_SPEF_flow = $(LANE_FINAL)/hdr_lane.spef
FLAT_TOP_NETLIST_flow = $(CHECK_TOP_FINAL)/hdr_top.v
FLAT_TOP_SPEF_flow = $(CHECK_TOP_FINAL)/hdr_top.spef
FLAT_LANE_NETLIST ?= $(FLAT_LANE_NETLIST_$(FLAT_FROM))
FLAT_LANE_SPEF ?= $(FLAT_LANE_SPEF_$(FLAT_FROM))
FLAT_TOP_NETLIST ?= $(FLAT_TOP_NETLIST_$(FLAT_FROM))
FLAT_TOP_SPEF ?= $(FLAT_TOP_SPEF_$(FLAT_FROM))
FLAT_SDC_func ?= $(TOP_SDC)
FLAT_SDC_shift ?= $(TOP_SHIFT_SDC)
FLAT_SCRIPTS = scripts/flat_design.tcl
CLOCK_INSERTION_LIMIT_PS ?= 590
CLOCK_SKEW_LIMIT_PS ?= 100
STA ?= sta

# Sequential cells with the clock gates' condition taken off their clock arcs
# OpenSTA passes no edge through an ICG whose enable or test enable is held
# at 1, which would leave the gated registers of the shift mode untimed.
$(FLAT_BUILD)/liberty/%.lib: $(ASAP7_LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	sed '/timing_type : combinational/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

.PRECIOUS: $(FLAT_BUILD)/liberty/%.lib

# Note the inputs and limits, so that changing them runs the sessions again
FLAT_CHOICE = $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SDC_func) $(FLAT_SDC_shift) \
  $(CLOCK_INSERTION_LIMIT_PS) $(CLOCK_SKEW_LIMIT_PS)

$(FLAT_BUILD)/inputs.txt: FORCE
	mkdir -p $(dir $@)
	echo $(FLAT_CHOICE) | cmp -s - $@ || echo $(FLAT_CHOICE) > $@

flat_libs = $(foreach lib,$(call asap7_cell_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(FLAT_BUILD)/liberty/$(notdir $(lib)),$(lib))) \
  $(MEMORY_LIBS)
flat_inputs = $(FLAT_BUILD)/inputs.txt $(FLAT_LANE_NETLIST) $(FLAT_TOP_NETLIST) $(subst CORNER,$(1),$(FLAT_LANE_SPEF) $(FLAT_TOP_SPEF)) \
  $(call flat_libs,$(1))

# Run one flat session and keep its report
# $(call flat_session,SCRIPT,CORNER,MODE,REPORT)
define flat_session
	mkdir -p $(dir $(4))
	FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_SDC=$(FLAT_SDC_$(3)) FLAT_LIBS="$(call flat_libs,$(2))" \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(subst CORNER,$(2),$(FLAT_LANE_SPEF)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$(2),$(FLAT_TOP_SPEF)) \
	  CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	  $(STA) -no_init -no_splash -threads 1 -exit $(1) > $(4).log 2>&1 || (tail -20 $(4).log; false)
	mv $(4).log $(4)
endef

# Flat setup and hold at SS and FF in both modes
$(FLAT_BUILD)/timing_func_%.txt: $(call flat_inputs,%) $(FLAT_SDC_func) scripts/flat_timing.tcl $(FLAT_SCRIPTS)
	$(call flat_session,scripts/flat_timing.tcl,$*,func,$@)

$(FLAT_BUILD)/timing_shift_%.txt: $(call flat_inputs,%) $(FLAT_SDC_shift) scripts/flat_timing.tcl $(FLAT_SCRIPTS)
	$(call flat_session,scripts/flat_timing.tcl,$*,shift,$@)

FLAT_TIMING_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_BUILD)/timing_$(mode)_$(corner).txt))

.PHONY: flat-timing
flat-timing: $(FLAT_TIMING_REPORTS)
	@grep -h "^flat_timing: .*\(WNS\|worst path\|boundary\|PASS\|FAIL\)" $^
	@! grep -q "^flat_timing: .*FAIL" $^

# Flat insertion delay and skew of the core clock at every corner, and the
# SLVT share of each level's netlist
$(FLAT_BUILD)/clock_tree_%.txt: $(call flat_inputs,%) $(FLAT_SDC_func) scripts/clock_tree_flat.tcl $(FLAT_SCRIPTS)
	$(call flat_session,scripts/clock_tree_flat.tcl,$*,func,$@)

FLAT_CLOCK_REPORTS = $(foreach corner,SS TT FF,$(FLAT_BUILD)/clock_tree_$(corner).txt)

.PHONY: clock-tree-flat
clock-tree-flat: $(FLAT_CLOCK_REPORTS)
	@grep -h "^clock_tree_flat: .*\(limit\|PASS\|FAIL\)" $^
	tclsh scripts/check_vt_mix.tcl $(FLAT_LANE_NETLIST)
	tclsh scripts/check_vt_mix.tcl $(FLAT_TOP_NETLIST)
	@! grep -q "^clock_tree_flat: .*FAIL" $^

# Static drop of the routed top with each lane's current drawn along its
# supply straps, from the power that the sign-off runs of both levels found.
# Sign-off draws a lane's whole current at the middle of each supply pin, one
# row across the lane; these runs cut the pins of a copy of the lane's LEF
# into ever shorter pieces, so that the solver draws it all along them. The
# shortest pieces are judged, and must agree with the length before them.
# They run in OpenROAD (see tools/README.rst).
IR_BUILD = $(BUILD)/top_ir/$(CHECK_TOP_NAME)
IR_LIMIT_PCT = 1.4
IR_TOTAL_LIMIT_PCT = 2.0
IR_SETTLED_PCT = 5
IR_PIECES = whole 5.4 2.7 1.35
IR_FINEST = $(lastword $(IR_PIECES))
IR_COARSER = $(foreach piece,$(filter-out $(IR_FINEST),$(IR_PIECES)),$(IR_BUILD)/$(piece)/report.txt)
IR_SIGNOFF = build/signoff
IR_INPUTS = $(CHECK_TOP_FINAL)/hdr_top.def scripts/top_ir_spread.tcl $(TOP_POWER) \
  $(IR_SIGNOFF)/$(CHECK_TOP_NAME)/power/instances.tsv $(IR_SIGNOFF)/$(LANE_SIGNOFF_NAME)/report.json

$(IR_BUILD)/%/hdr_lane.lef: $(LANE_FINAL)/hdr_lane.lef scripts/split_supply_pins.py
	mkdir -p $(@D)
	python3 scripts/split_supply_pins.py $< $@ $*

.PRECIOUS: $(IR_BUILD)/%/hdr_lane.lef

# Note the limits, so that changing one judges afresh
$(IR_BUILD)/limits.choice: FORCE
	mkdir -p $(@D)
	echo $(IR_LIMIT_PCT) $(IR_TOTAL_LIMIT_PCT) $(IR_SETTLED_PCT) $(IR_PIECES) | cmp -s - $@ || \
	  echo $(IR_LIMIT_PCT) $(IR_TOTAL_LIMIT_PCT) $(IR_SETTLED_PCT) $(IR_PIECES) > $@

# The run of the shortest pieces reads the others' reports and the lane's own drop
$(IR_BUILD)/$(IR_FINEST)/report.txt: $(IR_COARSER) $(IR_BUILD)/limits.choice \
  $(IR_SIGNOFF)/$(LANE_SIGNOFF_NAME)/ir/VDD.voltage.csv $(IR_SIGNOFF)/$(LANE_SIGNOFF_NAME)/ir/VSS.voltage.csv

$(IR_BUILD)/%/report.txt: $(IR_BUILD)/%/hdr_lane.lef $(IR_INPUTS)
	IR_LEFS="$(LAYOUT_LEFS)" IR_LANE_LEF=$< IR_PIECE=$* IR_DEF=$(CHECK_TOP_FINAL)/hdr_top.def \
	  IR_INSTANCES=$(IR_SIGNOFF)/$(CHECK_TOP_NAME)/power/instances.tsv \
	  IR_LANE_MW=$$(python3 -c 'import json; print(json.load(open("$(IR_SIGNOFF)/$(LANE_SIGNOFF_NAME)/report.json"))["figures"]["power_mw"])') \
	  IR_SOURCES=$(TOP_POWER) IR_VOLTS=0.7 IR_RC=$(ASAP7_DIR)/setRC.tcl IR_OUT=$(@D) \
	  IR_COARSER="$(if $(filter $*,$(IR_FINEST)),$(IR_COARSER))" IR_LANE_IR=$(IR_SIGNOFF)/$(LANE_SIGNOFF_NAME)/ir \
	  IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_TOTAL_LIMIT_PCT=$(IR_TOTAL_LIMIT_PCT) IR_SETTLED_PCT=$(IR_SETTLED_PCT) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/top_ir_spread.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
	grep "^top_ir_spread:" $@.log > $@
	grep "worst drop" $@

.PHONY: top-ir-spread
top-ir-spread: $(IR_BUILD)/$(IR_FINEST)/report.txt
	@cat $<
	@grep -q "^top_ir_spread: PASS" $<

# Every level from a clean checkout to GDS, ECO included: the lane, release
# 1.0's top as the ECO's start, and release 1.1's top after the ECO. Then the
# sign-off of the lane and of release 1.1's top with their figures recorded,
# the project's own checks on that top and across the hierarchy, and the
# hand-off views; each failure is reported and the rest still runs. Each
# step's wall time and peak memory go to build/times, and the frame-rate run
# of the patched RTL goes on beside the layouts on one thread. Release 2.0,
# the 1.25 GHz grade, follows with both levels and its own checks (make
# GRADE=1250 signoff-grade, its times in build/times_1250).
TIMES = $(BUILD)/times
TOP_SIGNOFF_THREADS ?= 12
timed = /usr/bin/time -f "%e s, %M kB" -o $(TIMES)/$(1).time

.PHONY: signoff
signoff:
	rm -rf $(TIMES) && mkdir -p $(TIMES)
	status=0 ; \
	$(MAKE) eco-src vec-src || status=1 ; \
	( $(call timed,frame-rate) env RTL_DIR=$(VEC_SRC)/rtl bash tests/run_framerate.sh > $(TIMES)/frame-rate.log 2>&1 ; \
	  echo $$? > $(TIMES)/frame-rate.status ) & \
	$(call timed,lane-flow) $(MAKE) lane-final || status=1 ; \
	$(call timed,lane-signoff) $(MAKE) lane-signoff SIGNOFF_RECORD=--record || status=1 ; \
	$(call timed,lane-checks) $(MAKE) -k lane-check lane-scan || status=1 ; \
	$(call timed,top-flow) $(MAKE) top-final LANE_VIEWS=final || status=1 ; \
	$(call timed,eco-flow) $(MAKE) eco-final LANE_VIEWS=final || status=1 ; \
	$(call timed,vec-flow) $(MAKE) vec-diff vec-final vec-diff-after LANE_VIEWS=final || status=1 ; \
	$(call timed,vec-signoff) $(MAKE) vec-signoff LANE_VIEWS=final SIGNOFF_RECORD=--record \
	  SIGNOFF_THREADS=$(TOP_SIGNOFF_THREADS) || status=1 ; \
	$(call timed,top-checks) $(MAKE) -k top-check top-scan top-flat top-ir-spread LANE_VIEWS=final || status=1 ; \
	$(call timed,flat-checks) $(MAKE) -k -j 4 flat-timing clock-tree-flat LANE_VIEWS=final || status=1 ; \
	$(call timed,handoff) $(MAKE) -k handoff liberty-readback size-account LANE_VIEWS=final || status=1 ; \
	$(call timed,source-checks) $(MAKE) -k xcheck cause-race cause-race-counts check-memories || status=1 ; \
	$(call timed,grade-1250) $(MAKE) GRADE=1250 signoff-grade || status=1 ; \
	wait ; \
	tail -4 $(TIMES)/frame-rate.log ; \
	test "$$(cat $(TIMES)/frame-rate.status)" = 0 || status=1 ; \
	python3 scripts/stage_times.py $(BUILD) | tee $(TIMES)/summary.txt || status=1 ; \
	exit $$status

# ---------------------------------------------------------------------------
# Hand-off views
# Each level's views go to build/handoff/LEVEL, written from its signed-off
# database: GDS, DEF, LEF, Liberty at three corners, the netlist with and
# without supply pins, SPEF at three corners and the SDC of each mode. The
# netlist and SPEF are the sign-off run's own, so the hand-off needs that
# run to have ended PASS or OPEN on the very same layout.

HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_SIGNOFF = $(BUILD)/signoff
HANDOFF_LEVELS = hdr_lane hdr_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_KIT_slow = SS
HANDOFF_KIT_typical = TT
HANDOFF_KIT_fast = FF
HANDOFF_LAYERS_hdr_lane = M1 M2 M3 M4 M5
HANDOFF_LAYERS_hdr_top = M1 M2 M3 M4 M5 M6 M7 M8 M9

# Kit cells and memories of one corner
handoff_libs = $(call asap7_cell_libs,$(HANDOFF_KIT_$(1))) $(MEMORY_LIBS)

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .def .lef .v .pg.v _func.sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

# Sign-off record of each level, held to the layout that is handed off
# The check runs every time, and the record is rewritten only when the
# verdict or a layout file changed, so the views follow the sign-off.
$(HANDOFF_WORK)/hdr_lane.signoff: FORCE
	mkdir -p $(dir $@)
	python3 scripts/handoff_check.py signed-off hdr_lane --report $(HANDOFF_SIGNOFF)/$(LANE_SIGNOFF_NAME)/report.json \
	  --input $(LANE_FINAL)/hdr_lane.def $(LANE_FINAL)/hdr_lane.gds $(LANE_SDC) $(LANE_SHIFT_SDC) \
	  --same $(LANE_RESULTS)/6_final.def $(LANE_FINAL)/hdr_lane.def \
	  --needs $(addprefix $(HANDOFF_SIGNOFF)/$(LANE_SIGNOFF_NAME)/,layout/final.v layout/final.pg.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef) \
	  --output $@

# The top's record also holds the lane's abstract inside the top to the lane's hand-off
$(HANDOFF_WORK)/hdr_top.signoff: $(HANDOFF)/hdr_lane/hdr_lane.lef FORCE
	mkdir -p $(dir $@)
	python3 scripts/handoff_check.py signed-off hdr_top --report $(HANDOFF_SIGNOFF)/$(CHECK_TOP_NAME)/report.json \
	  --input $(CHECK_TOP_FINAL)/hdr_top.def $(CHECK_TOP_FINAL)/hdr_top.gds $(LANE_FINAL)/hdr_lane.gds $(LANE_FINAL)/hdr_lane.lef \
	    $(TOP_SDC) $(TOP_SHIFT_SDC) \
	  --same $(CHECK_TOP_DIR)/results/6_final.def $(CHECK_TOP_FINAL)/hdr_top.def \
	  --same $(HANDOFF)/hdr_lane/hdr_lane.lef $(LANE_FINAL)/hdr_lane.lef \
	  --needs $(addprefix $(HANDOFF_SIGNOFF)/$(CHECK_TOP_NAME)/,layout/final.v layout/final.pg.v \
	    parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef) \
	  --output $@

# Copies and abstract of one level
# $(call handoff_level,LEVEL,FINAL_FOLDER,RESULTS_FOLDER,SIGNOFF_NAME,FUNC_SDC,SHIFT_SDC)
define handoff_level
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).def: $(HANDOFF)/$(1)/$(1).%: $(HANDOFF_WORK)/$(1).signoff
	mkdir -p $$(dir $$@)
	cp $(2)/$(1).$$* $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_WORK)/$(1).signoff
	mkdir -p $$(dir $$@)
	cp $(HANDOFF_SIGNOFF)/$(4)/layout/final.v $$@

$(HANDOFF)/$(1)/$(1).pg.v: $(HANDOFF_WORK)/$(1).signoff
	mkdir -p $$(dir $$@)
	cp $(HANDOFF_SIGNOFF)/$(4)/layout/final.pg.v $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/$(1).signoff
	mkdir -p $$(dir $$@)
	cp $(HANDOFF_SIGNOFF)/$(4)/parasitics/$$(HANDOFF_KIT_$$*).spef $$@

$(HANDOFF)/$(1)/$(1)_func.sdc: $(5) $(HANDOFF_WORK)/$(1).signoff
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_shift.sdc: $(6) $(HANDOFF_WORK)/$(1).signoff
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1).signoff flow/common/write_abstract.tcl
	mkdir -p $$(dir $$@) $(HANDOFF)/logs
	$$(call layout_run,flow/common/write_abstract.tcl,$(HANDOFF)/logs/$(1)_lef.log,LAYOUT_DB=$(3)/6_final.odb VIEW_LEF=$$@)
endef

$(eval $(call handoff_level,hdr_lane,$(LANE_FINAL),$(LANE_RESULTS),$(LANE_SIGNOFF_NAME),$(LANE_SDC),$(LANE_SHIFT_SDC)))
$(eval $(call handoff_level,hdr_top,$(CHECK_TOP_FINAL),$(CHECK_TOP_DIR)/results,$(CHECK_TOP_NAME),$(TOP_SDC),$(TOP_SHIFT_SDC)))

# Timing views, one corner a session, from the layout constraints without
# port drivers and the corner's signed-off extraction
$(HANDOFF)/hdr_lane/hdr_lane_%.lib: $(HANDOFF)/hdr_lane/hdr_lane_%.spef $(HANDOFF_WORK)/hdr_lane.signoff \
  flow/common/write_abstract.tcl $(LANE_SDC) $(LANE_LAYOUT_SDC)
	mkdir -p $(HANDOFF)/logs
	$(call layout_run,flow/common/write_abstract.tcl,$(HANDOFF)/logs/hdr_lane_$*.log,LAYOUT_DB=$(LANE_RESULTS)/6_final.odb \
	  VIEW_SPEF=$< VIEW_SDC=$(LANE_LAYOUT_SDC) LANE_FUNC_SDC=$(LANE_SDC) \
	  VIEW_LIBS="$(call handoff_libs,$*)" VIEW_LIB=$@ VIEW_LIBRARY=hdr_lane_$*)

# The top's functional constraints set a driver on every input
# Its views read a copy without them, since a model counts the driver into
# every arc, and the chip's own cells drive these ports.
$(HANDOFF_WORK)/hdr_top_func_views.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	sed '/set_driving_cell/d' $< > $@

# The top's views read the lanes' view and the memories of the same corner
$(HANDOFF)/hdr_top/hdr_top_%.lib: $(HANDOFF)/hdr_top/hdr_top_%.spef $(HANDOFF)/hdr_lane/hdr_lane_%.lib \
  $(HANDOFF_WORK)/hdr_top.signoff $(HANDOFF_WORK)/hdr_top_func_views.sdc flow/common/write_abstract.tcl \
  $(TOP_LAYOUT_SDC)
	mkdir -p $(HANDOFF)/logs
	$(call layout_run,flow/common/write_abstract.tcl,$(HANDOFF)/logs/hdr_top_$*.log,LAYOUT_DB=$(CHECK_TOP_DIR)/results/6_final.odb \
	  VIEW_SPEF=$< VIEW_SDC=$(TOP_LAYOUT_SDC) TOP_FUNC_SDC=$(HANDOFF_WORK)/hdr_top_func_views.sdc \
	  VIEW_LIBS="$(call handoff_libs,$*) $(HANDOFF)/hdr_lane/hdr_lane_$*.lib" VIEW_LIB=$@ VIEW_LIBRARY=hdr_top_$*)

# Abstract, timing views and netlist of each level held to each other:
# supply pins, an obstruction on every routing layer, the outline of the
# DEF, and the same signal pins everywhere
$(HANDOFF_WORK)/%.views: $(call handoff_files,hdr_lane) $(call handoff_files,hdr_top) scripts/handoff_check.py
	python3 scripts/handoff_check.py views $* --lef $(HANDOFF)/$*/$*.lef --layout $(HANDOFF)/$*/$*.def \
	  --netlist $(HANDOFF)/$*/$*.v --liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$*/$*_$(corner).lib) \
	  --layers $(HANDOFF_LAYERS_$*) | tee $@

# List of every file with its size and checksum
$(HANDOFF)/MANIFEST.txt: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)) $(HANDOFF_WORK)/$(level).views)
	python3 scripts/handoff_check.py manifest --output $@ $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt
	cat $<

# Liberty read-back: each view against full timing of its routed netlist
# with the same corner's extraction and the same constraints, one session
# for each level, corner and side. A view may be at most
# READBACK_TOLERANCE_PS optimistic on any port, and may be pessimistic.
# READBACK_TIMER=$(STA) runs the same sessions in OpenSTA, some 5 minutes for
# each of the top's.
READBACK = $(HANDOFF)/readback
READBACK_TOLERANCE_PS ?= 2
READBACK_TIMER ?= $(LAYOUT_TIMER)
READBACK_SDC_hdr_lane = $(LANE_LAYOUT_SDC)
READBACK_SDC_hdr_top = $(TOP_LAYOUT_SDC)
READBACK_LANE_LIB_hdr_top = $(HANDOFF)/hdr_lane/hdr_lane_$(1).lib

# Run one session and keep its figures
# $(call readback_session,LEVEL,CORNER,SOURCE,REPORT)
define readback_session
	mkdir -p $(dir $(4))
	READBACK_LEVEL=$(1) READBACK_CORNER=$(HANDOFF_KIT_$(2)) READBACK_SOURCE=$(3) \
	  READBACK_NETLIST=$(HANDOFF)/$(1)/$(1).v READBACK_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	  READBACK_VIEW=$(HANDOFF)/$(1)/$(1)_$(2).lib READBACK_SDC=$(READBACK_SDC_$(1)) \
	  READBACK_LIBS="$(call handoff_libs,$(2)) $(call READBACK_LANE_LIB_$(1),$(2))" READBACK_REPORT=$(4) \
	  LANE_FUNC_SDC=$(LANE_SDC) TOP_FUNC_SDC=$(HANDOFF_WORK)/hdr_top_func_views.sdc \
	  $(READBACK_TIMER) -no_init -no_splash -threads 1 -exit scripts/liberty_readback.tcl > $(4).log 2>&1 || (tail -20 $(4).log; false)
	tail -1 $(4).log
endef

$(READBACK)/hdr_lane_%_layout.txt: $(HANDOFF)/hdr_lane/hdr_lane_%.spef $(HANDOFF)/hdr_lane/hdr_lane.v scripts/liberty_readback.tcl
	$(call readback_session,hdr_lane,$*,layout,$@)

$(READBACK)/hdr_lane_%_view.txt: $(HANDOFF)/hdr_lane/hdr_lane_%.lib $(HANDOFF)/hdr_lane/hdr_lane.v scripts/liberty_readback.tcl
	$(call readback_session,hdr_lane,$*,view,$@)

$(READBACK)/hdr_top_%_layout.txt: $(HANDOFF)/hdr_top/hdr_top_%.spef $(HANDOFF)/hdr_top/hdr_top.v $(HANDOFF)/hdr_lane/hdr_lane_%.lib \
  $(HANDOFF_WORK)/hdr_top_func_views.sdc scripts/liberty_readback.tcl
	$(call readback_session,hdr_top,$*,layout,$@)

$(READBACK)/hdr_top_%_view.txt: $(HANDOFF)/hdr_top/hdr_top_%.lib $(HANDOFF)/hdr_top/hdr_top.v $(HANDOFF)/hdr_lane/hdr_lane_%.lib \
  $(HANDOFF_WORK)/hdr_top_func_views.sdc scripts/liberty_readback.tcl
	$(call readback_session,hdr_top,$*,view,$@)

READBACK_REPORTS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(READBACK)/$(level)_$(corner)_layout.txt $(READBACK)/$(level)_$(corner)_view.txt))

.PHONY: liberty-readback
liberty-readback: $(HANDOFF)/MANIFEST.txt $(READBACK_REPORTS) scripts/liberty_readback.py
	python3 scripts/liberty_readback.py --reports $(READBACK) --levels $(HANDOFF_LEVELS) \
	  --corners $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(HANDOFF_KIT_$(corner))) \
	  --tolerance $(READBACK_TOLERANCE_PS) --table $(READBACK)/table.txt

# Rules of the speed grade
ifneq ($(GRADE),)
include flow/grade_$(GRADE)_rules.mk
endif
