# Slice partition, designed once in R0 and mirrored by the top

export DESIGN_NAME = cid_slice
export DESIGN_NICKNAME = cid_slice
export SRAM_MASTERS = RM_IHPSG13_1P_512x32_c2_bm_bist

include $(FLOW_ROOT)/common.mk

# Outline of the part
export DIE_AREA = $(SLICE_DIE_AREA)
export CORE_AREA = $(SLICE_CORE_AREA)
export PLACE_DENSITY = $(SLICE_PLACE_DENSITY)
