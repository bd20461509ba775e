# Floorplan, placement, clock tree, routing, finishing and abstract views of the slice and the top
# The tools' make include supplies FLOW_MAKE (the stock flow on the router) and ROUTER.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
LAYOUT_BUILD = $(abspath $(BUILD))

LAYOUT_LEVELS = cid_slice cid_top
LAYOUT_SCRIPTS = $(ROOT)/flow/scripts
SLICE_VIEWS = $(BUILD)/cid_slice/views
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# The placed slack counts each SRAM clock pin at the planned lead over the
# ideal clock (specification, section The 140 MHz grade).
SRAM_CLOCK_LEAD = 0.8

# Synthesis leaves each level's functional constraints beside its netlist
SDC_cid_slice ?= $(BUILD)/cid_slice/synth/cid_slice.sdc
SDC_cid_top ?= $(BUILD)/cid_top/synth/cid_top.sdc

SLOW_LIBS_cid_slice = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
SLOW_LIBS_cid_top = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(SLICE_VIEWS)/cid_slice_slow.lib

FAST_LIBS_cid_slice = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
FAST_LIBS_cid_top = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                    $(SLICE_VIEWS)/cid_slice_fast.lib
LEFS_cid_slice = $(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
                 $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
LEFS_cid_top = $(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
               $(SRAM_LEF_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
               $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
               $(SLICE_VIEWS)/cid_slice.lef

# Stage inputs, hashed so that a stage reruns when their content changes
FLOORPLAN_SCRIPTS = $(ROOT)/flow/common.mk $(ROOT)/flow/parts/$(PART).mk $(addprefix $(LAYOUT_SCRIPTS)/, \
                    tracks.tcl fastroute.tcl floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl)
PLACE_SCRIPTS = $(addprefix $(LAYOUT_SCRIPTS)/,scan_stitch.tcl spares.tcl place.tcl repair.tcl)
CTS_SCRIPTS = $(addprefix $(LAYOUT_SCRIPTS)/,cts_prepare.tcl cts.tcl via_resistance.tcl) $(ROOT)/constraints/grade.tcl
ROUTE_SCRIPTS = $(addprefix $(LAYOUT_SCRIPTS)/,route_prepare.tcl route_repair.tcl fastroute.tcl \
                trunk_layers.tcl trunk_widen.tcl route_finish.tcl) $(ROUTER_HOOKS)
FLOORPLAN_INPUTS_cid_slice = $(BUILD)/cid_slice/synth/cid_slice.v $(SDC_cid_slice) \
                             $(ROOT)/flow/cid_slice/config.mk $(FLOORPLAN_SCRIPTS)
FLOORPLAN_INPUTS_cid_top = $(BUILD)/cid_top/synth/cid_top.v $(SDC_cid_top) \
                           $(ROOT)/flow/cid_top/config.mk $(FLOORPLAN_SCRIPTS) \
                           $(SLICE_VIEWS)/cid_slice.lef $(SLICE_VIEWS)/cid_slice_slow.lib \
                           $(SLICE_VIEWS)/cid_slice_fast.lib

.PHONY: layout floorplan place cts route final abstract layout_check FORCE
layout: place layout_check $(BUILD)/cid_top/route_estimate.txt
floorplan: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/floorplan.def)
place: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/place.def $(BUILD)/$(level)/place.png)
cts: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/cts.def)
route: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/route.def)
final: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/final/$(level).def $(BUILD)/$(level)/final/$(level).png)
abstract: $(SLICE_VIEWS)/cid_slice.lef $(SLICE_VIEWS)/cid_slice_slow.lib $(SLICE_VIEWS)/cid_slice_typ.lib $(SLICE_VIEWS)/cid_slice_fast.lib
layout_check: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/floorplan_check.txt)

# A stamp changes only when the hash of its inputs does
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define level_rules
$(1)_RESULTS = $(LAYOUT_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_OBJECTS = $(LAYOUT_BUILD)/$(1)/orfs/objects/ihp-sg13g2/$(1)/base
$(1)_FLOW = $(FLOW_MAKE) --no-print-directory \
    DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk FLOW_ROOT=$(ROOT)/flow PART=$(PART) \
    WORK_HOME=$(LAYOUT_BUILD)/$(1)/orfs SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
    SDC_FILE=$(abspath $(SDC_$(1))) CLOCKED_SDC=$(abspath $(SDC_$(1))) \
    -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc
$(1)_SAVE_DEF = ODB=$$@.odb DEF=$$@ $(ROUTER) $(LAYOUT_SCRIPTS)/save_def.tcl

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth/$(1).v FORCE
	$$(call content_stamp,$$(FLOORPLAN_INPUTS_$(1)))

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/floorplan.stamp FORCE
	$$(call content_stamp,$(BUILD)/$(1)/floorplan.stamp $$(PLACE_SCRIPTS))

$(BUILD)/$(1)/cts.stamp: $(BUILD)/$(1)/place.stamp FORCE
	$$(call content_stamp,$(BUILD)/$(1)/place.stamp $$(CTS_SCRIPTS))

$(BUILD)/$(1)/route.stamp: $(BUILD)/$(1)/cts.stamp FORCE
	$$(call content_stamp,$(BUILD)/$(1)/cts.stamp $$(ROUTE_SCRIPTS))

# Floorplan: outline, macros, pins, scan flops and the power grid
$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/floorplan.stamp
	rm -rf $$($(1)_RESULTS) $$($(1)_OBJECTS) $(BUILD)/$(1)/orfs/logs $(BUILD)/$(1)/orfs/reports
	mkdir -p $$($(1)_RESULTS)
	cp $(BUILD)/$(1)/synth/$(1).v $$($(1)_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC_$(1)))" > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) vars floorplan
	cp $$($(1)_RESULTS)/2_floorplan.odb $$@.odb
	$$($(1)_SAVE_DEF)

# Placement: scan stitch, global placement, repair and detailed placement
$(BUILD)/$(1)/place.def: $(BUILD)/$(1)/place.stamp $(BUILD)/$(1)/floorplan.def
	rm -f $$($(1)_RESULTS)/3_*
	$$($(1)_FLOW) place
	cp $$($(1)_RESULTS)/3_place.odb $$@.odb
	cp $(LAYOUT_BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/scan_chains.txt $(BUILD)/$(1)/scan_chains.txt
	$$($(1)_SAVE_DEF)
	ODB=$$@.odb LIBS="$(SLOW_LIBS_$(1))" SDC=$(SDC_$(1)) SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/report_slack.tcl > $(BUILD)/$(1)/place_slack.txt

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.def $(LAYOUT_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_$(1))" DEF=$$< PNG=$$@ \
	  openroad -exit -no_init $(LAYOUT_SCRIPTS)/picture.tcl

# Clock tree: SRAM branch, trunk rule, repair at both corners
$(BUILD)/$(1)/cts.def: $(BUILD)/$(1)/cts.stamp $(BUILD)/$(1)/place.def
	rm -f $$($(1)_RESULTS)/4_* $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	$$($(1)_FLOW) do-cts
	cp $$($(1)_RESULTS)/4_cts.odb $$@.odb
	$$($(1)_SAVE_DEF)
	ODB=$$@.odb LIBS="$(SLOW_LIBS_$(1))" SDC=$(SDC_$(1)) \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/report_clock.tcl > $(BUILD)/$(1)/cts_clock.txt 2>&1

# Routing: global route with antenna repair, detailed route, fill cells
$(BUILD)/$(1)/route.def: $(BUILD)/$(1)/route.stamp $(BUILD)/$(1)/cts.def
	rm -f $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	$$($(1)_FLOW) do-route
	cp $$($(1)_RESULTS)/5_route.odb $$@.odb
	$$($(1)_SAVE_DEF)

# ECO: repair on the routed database and extracted wires, a copy when all is met
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/route.def $(LAYOUT_SCRIPTS)/eco.tcl $(LAYOUT_SCRIPTS)/via_resistance.tcl $(ROUTER_HOOKS)
	ODB_IN=$(BUILD)/$(1)/route.def.odb ODB_OUT=$$@ SDC=$(SDC_$(1)) \
	  SLOW_LIBS="$(SLOW_LIBS_$(1))" FAST_LIBS="$(FAST_LIBS_$(1))" \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/eco.tcl > $(BUILD)/$(1)/eco.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/eco.log; exit 1; }
	grep FLW-010 $(BUILD)/$(1)/eco.log

# Shift-mode hold on the same database, a copy when it is met
$(BUILD)/$(1)/eco_shift.odb: $(BUILD)/$(1)/eco.odb $(LAYOUT_SCRIPTS)/eco_shift.tcl $(LAYOUT_SCRIPTS)/via_resistance.tcl $(ROUTER_HOOKS)
	ODB_IN=$(BUILD)/$(1)/eco.odb ODB_OUT=$$@ SHIFT_SDC=$(BUILD)/$(1)/synth/$(1)_shift.sdc \
	  SLOW_LIBS="$(SLOW_LIBS_$(1))" FAST_LIBS="$(FAST_LIBS_$(1))" \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/eco_shift.tcl > $(BUILD)/$(1)/eco_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/eco_shift.log; exit 1; }
	grep 'FLW-010[45]' $(BUILD)/$(1)/eco_shift.log

# Finishing: final database and DEF, and the GDS merged with the kit's cells and the macros
$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/eco_shift.odb
	rm -f $$($(1)_RESULTS)/6_*
	cp $(BUILD)/$(1)/eco_shift.odb $$($(1)_RESULTS)/5_route.odb
	$$($(1)_FLOW) do-finish do-gds
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.odb $$(@D)/$(1).odb
	cp $$($(1)_RESULTS)/6_final.gds $$(@D)/$(1).gds
	cp $$($(1)_RESULTS)/6_final.def $$@
	ODB=$$(@D)/$(1).odb LIBS="$(SLOW_LIBS_$(1))" SDC=$(SDC_$(1)) \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/report_clock.tcl > $$(@D)/clock.txt 2>&1
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def

$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/$(1).def $(LAYOUT_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_$(1))" DEF=$$< PNG=$$@ \
	  openroad -exit -no_init $(LAYOUT_SCRIPTS)/picture.tcl

$(BUILD)/$(1)/floorplan_check.txt: $(BUILD)/$(1)/place.def $(ROOT)/flow/check_floorplan.tcl
	LEFS="$(LEFS_$(1))" DEF=$(BUILD)/$(1)/place.def VARS=$$($(1)_OBJECTS)/vars.tcl \
	  $(ROUTER) $(ROOT)/flow/check_floorplan.tcl > $$@.log 2>&1 \
	  || { cat $$@.log; exit 1; }
	mv $$@.log $$@
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_rules,$(level))))

$(BUILD)/cid_top/floorplan.stamp: $(SLICE_VIEWS)/cid_slice.lef $(SLICE_VIEWS)/manifest.txt

# Slice views for the top, written from the routed slice, with its GDS for the
# top's merge. Each corner has a session of its own, so that each view keeps
# its own delays. The same step records the lane count of the routed slice and
# the checksum of each view, so that a top can be held to the slice of its own
# part, and a view copied in later no longer matches.
SLICE_FINAL = $(BUILD)/cid_slice/final
$(SLICE_VIEWS)/cid_slice.lef: $(SLICE_FINAL)/cid_slice.def $(LAYOUT_SCRIPTS)/abstract.tcl $(SDC_cid_slice) $(ROOT)/flow/check_slice_views.py \
                              $(addprefix $(LAYOUT_SCRIPTS)/,view_timing.tcl view_constraints.tcl view_antenna.tcl via_resistance.tcl)
	mkdir -p $(@D)
	CORNER=slow ODB=$(SLICE_FINAL)/cid_slice.odb SDC=$(SDC_cid_slice) OUT=$(@D) \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/abstract.tcl > $(@D)/slow.log 2>&1
	CORNER=typ ODB=$(SLICE_FINAL)/cid_slice.odb SDC=$(SDC_cid_slice) OUT=$(@D) \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/abstract.tcl > $(@D)/typ.log 2>&1
	CORNER=fast ODB=$(SLICE_FINAL)/cid_slice.odb SDC=$(SDC_cid_slice) OUT=$(@D) \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/abstract.tcl > $(@D)/fast.log 2>&1
	ODB=$(SLICE_FINAL)/cid_slice.odb LEF=$(@D)/cid_slice_abstract.lef LEFS="$(LEFS_cid_slice)" OUT=$@ \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/view_antenna.tcl > $(@D)/antenna.log 2>&1
	cp $(SLICE_FINAL)/cid_slice.gds $(@D)/cid_slice.gds
	$(PYTHON) $(ROOT)/flow/check_slice_views.py write --source $(SLICE_FINAL)/cid_slice.def --manifest $(@D)/manifest.txt \
	  $(addprefix $(@D)/cid_slice,.lef _slow.lib _typ.lib _fast.lib .gds) $(SLICE_FINAL)/cid_slice.gds
$(SLICE_VIEWS)/cid_slice_slow.lib $(SLICE_VIEWS)/cid_slice_typ.lib $(SLICE_VIEWS)/cid_slice_fast.lib \
$(SLICE_VIEWS)/cid_slice.gds $(SLICE_VIEWS)/manifest.txt: $(SLICE_VIEWS)/cid_slice.lef

# Global route of the placed top, for the channel between the north slices
$(BUILD)/cid_top/route_estimate.txt: $(BUILD)/cid_top/place.def $(LAYOUT_SCRIPTS)/route_estimate.tcl \
                                      $(LAYOUT_SCRIPTS)/fastroute.tcl
	ODB=$(BUILD)/cid_top/place.def.odb OUT=$(BUILD)/cid_top/route_estimate \
	  FASTROUTE_TCL=$(LAYOUT_SCRIPTS)/fastroute.tcl \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/route_estimate.tcl \
	  > $(BUILD)/cid_top/route_estimate.log 2>&1 || { tail -30 $(BUILD)/cid_top/route_estimate.log; exit 1; }
	grep -A40 "GRT-9010\|channel" $(BUILD)/cid_top/route_estimate.log > $@

# Netlist of each placed level, the last of the flow so far
define placed_netlist
$(BUILD)/$(1)/place.v: $(BUILD)/$(1)/place.def $(LAYOUT_SCRIPTS)/write_netlist.tcl
	ODB=$(BUILD)/$(1)/place.def.odb OUT=$$@ $(ROUTER) $(LAYOUT_SCRIPTS)/write_netlist.tcl > $$@.log 2>&1
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call placed_netlist,$(level))))

# Netlist of each finished level, the last of the flow
define final_netlist
$(BUILD)/$(1)/final/$(1).v: $(BUILD)/$(1)/final/$(1).def $(LAYOUT_SCRIPTS)/write_netlist.tcl
	ODB=$(BUILD)/$(1)/final/$(1).odb OUT=$$@ $(ROUTER) $(LAYOUT_SCRIPTS)/write_netlist.tcl > $$@.log 2>&1
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call final_netlist,$(level))))

# Feed points of the static drop at each level, from the routed top. The
# sign-off reads the committed files, and feed-check holds them to the layout.
.PHONY: feed-points feed-check
FEED_DEF ?= $(BUILD)/cid_top/final/cid_top.def
FEED_ODB ?= $(BUILD)/cid_top/final/cid_top.odb
feed_points = ODB=$(FEED_ODB) OUT_TOP=$(1)/cid_top$(PART_SUFFIX).feed.toml OUT_SLICE=$(1)/cid_slice$(PART_SUFFIX).feed.toml \
	$(ROUTER) $(LAYOUT_SCRIPTS)/feed_points.tcl > $(BUILD)/cid_top/feed_points.log 2>&1 \
	|| { tail -20 $(BUILD)/cid_top/feed_points.log; exit 1; }

feed-points: $(BUILD)/cid_top/final/cid_top.def $(LAYOUT_SCRIPTS)/feed_points.tcl
	$(call feed_points,signoff)

FEED_OUT ?= $(BUILD)/feed
feed-check: $(FEED_DEF) $(LAYOUT_SCRIPTS)/feed_points.tcl
	mkdir -p $(FEED_OUT)
	$(call feed_points,$(FEED_OUT))
	diff -u signoff/cid_top$(PART_SUFFIX).feed.toml $(FEED_OUT)/cid_top$(PART_SUFFIX).feed.toml
	diff -u signoff/cid_slice$(PART_SUFFIX).feed.toml $(FEED_OUT)/cid_slice$(PART_SUFFIX).feed.toml
	@echo "feed-check: the committed feed points are those of the routed top"
