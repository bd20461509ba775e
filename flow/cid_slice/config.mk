# Slice partition, designed once in R0 and mirrored by the top

export DESIGN_NAME = cid_slice
export DESIGN_NICKNAME = cid_slice
export SRAM_MASTERS = RM_IHPSG13_1P_512x32_c2_bm_bist

include $(FLOW_ROOT)/common.mk

# Outline 1.6:1, sized for 62% utilization of the core less the SRAMs
export DIE_AREA = 0 0 1419.36 887.04
export CORE_AREA = 4.80 5.04 1414.56 882.00
export PLACE_DENSITY = 0.70
