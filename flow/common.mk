# Settings shared by the slice and the top, and the part's lane count and outlines

include $(FLOW_ROOT)/parts/$(PART).mk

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
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_ROOT)/gds/$(m).gds) $(BLOCK_GDS)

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
# The kit's fanout limit of 8 binds clock nets too. Buffers alone keep every
# tap of the tree on the clock's own polarity, which the SRAM branch needs.
# The tree builder spaces its buffers itself, and a set distance of 100 um
# made the slice's tree 21 levels and 2.5 ns deep, against 7 and 1.2 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/trunk_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_finish.tcl

# Finishing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
