# Release 2.0: release 1.2's function at 1.25 GHz
# make GRADE=1250 runs the rules of the 1.1 GHz part on the grade's own
# sources, constraints, layout settings, sign-off configurations and build
# folders. Release 1.2's sources are the start: the grade's patch applies to
# a copy of make vec-src's, and its design descriptions are generated from
# release 1.2's.

GRADE_SRC = $(BUILD)/grade_1250/src
GRADE_PERIOD_NS = 0.8
GRADE_PATCH = eco/grade_1250_rtl.patch
GRADE_FILES_MK = $(BUILD)/grade_1250/files.mk

# RTL files that the patch adds, as LEVEL:FILE:FILE_BEFORE_IT
GRADE_NEW_FILES = hdr_top:rtl/top/hdr_read_slice.sv:rtl/top/hdr_fetch.sv

# Vector read latency of the two top runs that start a lane-row at request
# gap 1, chosen on the grade's RTL at 0.8 ns (make gap-scan, held by make
# gap-probe)
GRADE_VECTOR_LATENCY = 25

-include $(GRADE_FILES_MK)

# Sources and build folders
override LANE = $(BUILD)/hdr_lane_1250
override LANE_CONFIG = flow/hdr_lane_1250/config.mk
override LANE_SDC = flow/hdr_lane_1250/hdr_lane_func.sdc
override LANE_RTL = $(GRADE_LANE_FILES)
override LANE_SIGNOFF = signoff/hdr_lane_1250.toml
override LANE_SIGNOFF_NAME = hdr_lane_1250
override LANE_SIGNOFF_DESIGN = $(GRADE_FILES_MK)
override LANE_IMAGE = hdr_lane_1250
override LANE_CHECK_CONFIG = $(LANE)/layout_settings.mk
override TOP = $(BUILD)/hdr_top_1250
override TOP_CONFIG = flow/hdr_top_1250/config.mk
override TOP_SDC = flow/hdr_top_1250/hdr_top_func.sdc
override TOP_SYNTH_RTL = $(filter-out $(GRADE_SRC)/rtl/lane/%,$(GRADE_TOP_FILES))
override TOP_SIGNOFF = signoff/hdr_top_1250.toml
override TOP_IMAGE = hdr_top_1250
override TOP_POWER = signoff/hdr_top_1250.power.toml
override TOP_CHECK_CONFIG = $(TOP)/layout_settings.mk
override TOP_FLOORPLAN_TARGETS = flow/hdr_top_1250/floorplan_targets.tcl

# The lane's outline comes from its synthesized netlist, ahead of the floorplan
override LANE_FLOORPLAN_SCRIPTS = flow/hdr_lane/macros.tcl flow/hdr_lane/pins.tcl flow/hdr_lane/pdn.tcl \
  flow/common/tapcell.tcl flow/common/scan_swap.tcl $(LANE)/outline.mk

# Checks of the project on the grade's routed top and sources
override CHECK_TOP = grade
CHECK_TOP_NAME_grade = hdr_top_1250
CHECK_SRC_grade = $(GRADE_SRC)
CHECK_RTL_grade = $(GRADE_TOP_FILES)
CHECK_SOURCES_grade = grade-src
override FLAT_BUILD = $(BUILD)/flat_timing_1250
override HANDOFF = $(BUILD)/handoff_1250
XCHECK_MORE_grade = xcheck-vectors-grade
override XCHECK_DIR = $(BUILD)/xcheck_1250
override CAUSE_RACE_DIR = $(BUILD)/cause_race_1250
override CAUSE_RACE_ARGS = +period_ps=800
override CAUSE_RACE_COUNTS_DIR = $(BUILD)/cause_race_counts_1250
override CAUSE_RACE_PERIOD_PS = 800
override TIMES = $(BUILD)/times_1250
override CHECK_MEMORY_DIRS = $(LANE)/synth $(LANE)/results $(TOP)/synth $(TOP)/results
