# ASAP7 settings shared by the levels

export PLATFORM = asap7
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(ASAP7_DIR)/lib/NLDM

# Threshold flavours
# RVT comes first, so ties, taps, fill and hold buffers are RVT. The share
# of SLVT cells is checked against the 32% limit after each stage.
export ASAP7_USE_VT = RVT LVT SLVT

# Liberty of one corner (SS, TT or FF) in every flavour
asap7_cell_libs = $(foreach vt,$(ASAP7_USE_VT), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# Corners
# The memories have a typical view only, so it stands in every corner and
# the SDC derates it by 10%.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call asap7_cell_libs,SS) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(call asap7_cell_libs,FF) $(MEMORY_LIBS)
export TYP_LIB_FILES = $(call asap7_cell_libs,TT) $(MEMORY_LIBS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export GDS_ALLOW_EMPTY = fakeram.*

# Cells kept out of synthesis and repair
# Each flop must have a scan twin for the swap after the floorplan, so
# DFFHQx4 and DFFLQx4 (Q outputs) and plain latches are barred. Scan flops
# and clock gates enter only by the swap and by instantiation.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Taps and scan
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Views for the checks and pictures, read from DEF
LAYOUT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MEMORY_LEFS)
