# 23-lane part of release 2.0: lane count, outlines and build folder

CID_LANES = 23
PART_SUFFIX =
BUILD ?= build

# Slice 1.6:1, sized for 62% utilization of the core less the SRAMs (floorplan page, section Slice)
SLICE_DIE_AREA = 0 0 1419.36 887.04
SLICE_CORE_AREA = 4.80 5.04 1414.56 882.00
SLICE_PLACE_DENSITY = 0.70

# Die 1.3:1, from two slice widths and the channel across, two slice heights and the spine up
TOP_DIE_AREA = 0 0 3051.84 2347.38
TOP_CORE_AREA = 4.80 5.04 3047.04 2342.34
TOP_PLACE_DENSITY = 0.60
# The spine holds the top's logic, and the margins beside the slices stay empty
export TOP_END_BAND = 0

# Release of the hand-off views
VIEW_RELEASE = 2.0
