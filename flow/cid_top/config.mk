# Top level with the four slices as hardened blocks

export DESIGN_NAME = cid_top
export DESIGN_NICKNAME = cid_top
export SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export BLOCK_LEFS = $(SLICE_VIEWS)/cid_slice.lef
export BLOCK_SLOW_VIEWS = $(SLICE_VIEWS)/cid_slice_slow.lib
export BLOCK_FAST_VIEWS = $(SLICE_VIEWS)/cid_slice_fast.lib
export BLOCK_GDS = $(SLICE_VIEWS)/cid_slice.gds

include $(FLOW_ROOT)/common.mk

# Outline of the part
export DIE_AREA = $(TOP_DIE_AREA)
export CORE_AREA = $(TOP_CORE_AREA)
export PLACE_DENSITY = $(TOP_PLACE_DENSITY)

# Placement
# The gap regions and blockages of place.tcl are set up before the scan
# chains are ordered, so that the order follows the placement that keeps them.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place.tcl
