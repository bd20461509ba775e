# 8-lane derivative of release 2.0: lane count, outlines and build folder

CID_LANES = 8
PART_SUFFIX = _l8
BUILD ?= build/l8

# Slice 1.6:1, sized for 62% utilization of the core less the SRAMs (floorplan page, section The 8-lane derivative)
SLICE_DIE_AREA = 0 0 1280.16 800.10
SLICE_CORE_AREA = 4.80 5.04 1275.36 795.06
SLICE_PLACE_DENSITY = 0.70

# Die 1.3:1 around the two mirrored pairs, with release 2.0's spine
TOP_DIE_AREA = 0 0 2868.48 2206.26
TOP_CORE_AREA = 4.80 5.04 2863.68 2201.22
TOP_PLACE_DENSITY = 0.60
# Each end of the spine reaches 140 um up and down into the margins beside the slices,
# for the room that its shorter spine lacks (floorplan page, section The 8-lane derivative)
export TOP_END_BAND = 140

# Release of the hand-off views
VIEW_RELEASE = 2.0_l8
