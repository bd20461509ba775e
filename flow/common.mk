# Settings shared by the slice and the top

export PLATFORM = ihp-sg13g2
export FLOW_SCRIPTS = $(FLOW_ROOT)/scripts
export SRAM_ROOT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export KIT_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_ROOT)/lib/$(m)_slow_1p08V_125C.lib) \
                        $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_ROOT)/lib/$(m)_fast_1p32V_m55C.lib) \
                        $(BLOCK_FAST_VIEWS)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_ROOT)/lef/$(m).lef) $(BLOCK_LEFS)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_ROOT)/gds/$(m).gds)

# Floorplan
# Macros are placed by script with at least 40 um between them. The cell
# keep-outs around them are the floorplan's own, narrow on the pin edges, so
# the macro placer adds none.
export MACRO_PLACE_HALO = 0 0
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair.tcl
# Without timing-driven placement the top's derotator multiplies were spread
# over the spine and missed the period by 1.3 ns
export GPL_TIMING_DRIVEN = 1

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Finishing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
