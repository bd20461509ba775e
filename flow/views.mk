# Hand-off views of the slice and the top, from the finished layouts of one build

VIEWS = $(BUILD)/views
VIEW_CHECKS = $(BUILD)/views_check
VIEW_CORNERS = slow typ fast
VIEW_LEVELS = cid_slice cid_top

# The hand-off is the part's release of the 140 MHz grade: both levels'
# finished layouts, or the top after its ECO where a change is given
VIEW_FINAL_cid_slice = $(BUILD)/cid_slice/final
VIEW_FINAL_cid_top = $(if $(ECO_PATCH),$(BUILD)/eco/final,$(BUILD)/cid_top/final)
VIEW_RELEASE_cid_slice = $(VIEW_RELEASE)
VIEW_RELEASE_cid_top = $(VIEW_RELEASE)
RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Libraries of each corner
# The kit's SRAM views at the fast corner are characterized at -55 C, the cells at -40 C.
STDCELL_CORNER_slow = slow_1p08V_125C
STDCELL_CORNER_typ = typ_1p20V_25C
STDCELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
VIEW_SRAMS_cid_slice = RM_IHPSG13_1P_512x32_c2_bm_bist
VIEW_SRAMS_cid_top = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
view_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(STDCELL_CORNER_$(2)).lib \
    $(foreach macro,$(VIEW_SRAMS_$(1)),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(2)).lib) \
    $(if $(filter cid_top,$(1)),$(SLICE_VIEWS)/cid_slice_$(2).lib)

# Ports that the view check leaves out
# The resets are bounded by a maximum delay with clock latency ignored, which their
# view arcs do not hold.
VIEW_SKIP_cid_slice = rst_n
VIEW_SKIP_cid_top = rst_n presetn

view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v _physical.v _func.sdc _shift.sdc \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef)) $(VIEWS)/$(1)/grade.tcl

.PHONY: views views-check views-check-damaged
views: $(VIEWS)/manifest.txt

# Slice: the views that the top was built with
$(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/cid_slice_$(corner).spef): $(SLICE_VIEWS)/cid_slice.lef

$(VIEWS)/cid_slice/cid_slice.lef: $(SLICE_VIEWS)/cid_slice.lef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/cid_slice/cid_slice_%.lib: $(SLICE_VIEWS)/cid_slice_%.lib
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/cid_slice/cid_slice_%.spef: $(SLICE_VIEWS)/cid_slice_%.spef
	mkdir -p $(@D)
	cp $< $@

# Top: timing view and parasitics, one router session for each corner
define top_corner
$(VIEWS)/cid_top/cid_top_$(1).lib: $(VIEW_FINAL_cid_top)/cid_top.def $(SLICE_VIEWS)/cid_slice_$(1).lib \
                                  $(LAYOUT_SCRIPTS)/view_timing.tcl $(LAYOUT_SCRIPTS)/view_constraints.tcl $(SDC_cid_top)
	mkdir -p $$(@D) $(VIEW_CHECKS)
	DESIGN=cid_top CORNER=$(1) ODB=$(VIEW_FINAL_cid_top)/cid_top.odb SDC=$(SDC_cid_top) \
	  LIBS="$$(call view_libs,cid_top,$(1))" TECH_LEF=$(PLATFORM_LEF_DIR)/sg13g2_tech.lef \
	  RULES=$(RCX_RULES) OUT=$$(@D) $(ROUTER) $(LAYOUT_SCRIPTS)/view_timing.tcl \
	  > $(VIEW_CHECKS)/cid_top_timing_$(1).log 2>&1 || { tail -20 $(VIEW_CHECKS)/cid_top_timing_$(1).log; exit 1; }
$(VIEWS)/cid_top/cid_top_$(1).spef: $(VIEWS)/cid_top/cid_top_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_corner,$(corner))))

# Top: abstract with its antenna areas
$(VIEWS)/cid_top/cid_top.lef: $(VIEW_FINAL_cid_top)/cid_top.def $(SLICE_VIEWS)/cid_slice.lef \
                              $(LAYOUT_SCRIPTS)/view_abstract.tcl $(LAYOUT_SCRIPTS)/view_antenna.tcl
	mkdir -p $(@D) $(VIEW_CHECKS)
	ODB=$(VIEW_FINAL_cid_top)/cid_top.odb OUT=$(VIEW_CHECKS)/cid_top_abstract.lef \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/view_abstract.tcl > $(VIEW_CHECKS)/cid_top_abstract.log 2>&1
	ODB=$(VIEW_FINAL_cid_top)/cid_top.odb LEF=$(VIEW_CHECKS)/cid_top_abstract.lef \
	  LEFS="$(LEFS_cid_top)" OUT=$@ $(ROUTER) $(LAYOUT_SCRIPTS)/view_antenna.tcl \
	  > $(VIEW_CHECKS)/cid_top_antenna.log 2>&1 || { tail -20 $(VIEW_CHECKS)/cid_top_antenna.log; exit 1; }

# Both levels: GDS, netlists and constraints by mode
define level_views
$(VIEWS)/$(1)/$(1).gds: $(VIEW_FINAL_$(1))/$(1).def
	mkdir -p $$(@D)
	cp $(VIEW_FINAL_$(1))/$(1).gds $$@

$(VIEWS)/$(1)/$(1).v: $(VIEW_FINAL_$(1))/$(1).def $(LAYOUT_SCRIPTS)/view_netlist.tcl
	mkdir -p $$(@D) $(VIEW_CHECKS)
	DESIGN=$(1) ODB=$(VIEW_FINAL_$(1))/$(1).odb OUT=$$(@D) \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/view_netlist.tcl > $(VIEW_CHECKS)/$(1)_netlist.log 2>&1
$(VIEWS)/$(1)/$(1)_physical.v: $(VIEWS)/$(1)/$(1).v

$(VIEWS)/$(1)/$(1)_%.sdc: $(ROOT)/constraints/$(1)_%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/grade.tcl: $(ROOT)/constraints/grade.tcl
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

# Manifest, with the commit of the tree that the views were built from. The
# sign-off record (runs/signoff.csv), which a recording run rewrites, is no
# input of the views and leaves the tree clean.
$(VIEWS)/manifest.txt: $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level))) \
                       $(LAYOUT_SCRIPTS)/view_manifest.tcl
	commit=$$(git -C $(ROOT) rev-parse HEAD) && \
	  if [ -n "$$(git -C $(ROOT) status --porcelain -- . ':!runs/signoff.csv')" ]; then commit=$$commit-dirty; fi && \
	  tclsh $(LAYOUT_SCRIPTS)/view_manifest.tcl write $(VIEWS) $$commit \
	      $(foreach level,$(VIEW_LEVELS),$(level) $(VIEW_RELEASE_$(level)))

# Checks: the manifest, and each level's timing view against its routed timing
check_view = DESIGN=$(1) CORNER=$(2) VIEW=$(3) SPEF=$(VIEWS)/$(1)/$(1)_$(2).spef \
    ODB=$(VIEW_FINAL_$(1))/$(1).odb SDC=$(SDC_$(1)) LIBS="$(call view_libs,$(1),$(2))" \
    SKIP_PORTS="$(VIEW_SKIP_$(1))" $(TIMER) $(ROOT)/flow/check_views.tcl

views-check: $(VIEWS)/manifest.txt $(ROOT)/flow/check_views.tcl $(LAYOUT_SCRIPTS)/view_constraints.tcl
	mkdir -p $(VIEW_CHECKS)
	tclsh $(LAYOUT_SCRIPTS)/view_manifest.tcl check $(VIEWS)
	@failed=0; \
	$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS), \
	    $(call check_view,$(level),$(corner),$(VIEWS)/$(level)/$(level)_$(corner).lib) \
	        > $(VIEW_CHECKS)/$(level)_$(corner).txt 2>&1 || failed=$$((failed + 1)); \
	    grep -h "arcs compared\|^Error" $(VIEW_CHECKS)/$(level)_$(corner).txt;)) \
	echo "views-check: $$(($(words $(foreach level,$(VIEW_LEVELS),$(VIEW_CORNERS))) - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

# The same check on a copy of the slice's slow view with one arc 50 ps late. It must fail
# on that arc alone, and this target fails if it does not.
views-check-damaged: $(VIEWS)/manifest.txt $(ROOT)/flow/check_views.tcl $(LAYOUT_SCRIPTS)/view_constraints.tcl
	mkdir -p $(VIEW_CHECKS)
	perl -0pe 's{(pin\("bin_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()(.*?)(\);)}{my ($$head, $$table, $$tail) = ($$1, $$2, $$3); $$table =~ s/(-?\d+\.\d+)/sprintf("%.5f", $$1 + 0.05)/ge; "$$head$$table$$tail"}se' \
	    $(VIEWS)/cid_slice/cid_slice_slow.lib > $(VIEW_CHECKS)/cid_slice_slow_damaged.lib
	! cmp -s $(VIEWS)/cid_slice/cid_slice_slow.lib $(VIEW_CHECKS)/cid_slice_slow_damaged.lib
	if $(call check_view,cid_slice,slow,$(VIEW_CHECKS)/cid_slice_slow_damaged.lib) \
	    > $(VIEW_CHECKS)/damaged.txt 2>&1; then \
	    echo "views-check-damaged: the check passed a damaged view"; exit 1; \
	fi
	grep -E '^bin_valid +setup_rising +rise .* miss$$' $(VIEW_CHECKS)/damaged.txt
	grep -E 'arcs compared, 1 failed' $(VIEW_CHECKS)/damaged.txt
