# The project's own checks: scan shift, clock-pin slew, clock trunks, flat timing, final floorplan
# The tools' make include supplies ROUTER and SIMULATE, the layout's include LEFS_<level>.

CHECK_LEVELS = cid_slice cid_top
CHECKS = $(BUILD)/checks

# where the sign-off command leaves each level's results, whatever BUILD is,
# and the name of the run that each level's checks read
SIGNOFF_RESULTS ?= build/signoff
SIGNOFF_NAME_cid_slice ?= cid_slice$(PART_SUFFIX)
SIGNOFF_NAME_cid_top ?= cid_top$(PART_SUFFIX)

.PHONY: checks scan-sim clock-slew clock-trunks flat-timing
checks: scan-sim clock-slew clock-trunks flat-timing

# Corners as the sign-off names them, with the Liberty of each
CHECK_CORNERS = slow fast
CHECK_MODES = func shift
CORNER_NAME_slow = slow_1p08V_125C
CORNER_NAME_fast = fast_1p32V_m40C
CHECK_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
BLOCK_LIBS_cid_top_slow = $(SLICE_VIEWS)/cid_slice_slow.lib
BLOCK_LIBS_cid_top_fast = $(SLICE_VIEWS)/cid_slice_fast.lib

# Scan shift simulation
# The top's chains 4 to 19 run through the slices, four to a slice in slice
# order, so their lengths are the slice's.
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS = +define+FUNCTIONAL $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(SRAM_MODELS)
SCAN_NETLIST_cid_slice ?= $(BUILD)/cid_slice/place.v
SCAN_NETLIST_cid_top ?= $(BUILD)/cid_top/place.v
SCAN_NETLISTS_cid_slice = $(SCAN_NETLIST_cid_slice)
SCAN_NETLISTS_cid_top = $(SCAN_NETLIST_cid_slice) $(SCAN_NETLIST_cid_top)
chain_lengths = awk '{count[$$1]++} END {for (chain = 0; chain < 4; chain++) printf "%x\n", count[chain]}' $(1)

define scan_level
	printf '%s\n' $(SCAN_MODELS) $(SCAN_NETLISTS_$(1)) -f tests/scan/$(1).f > $(CHECKS)/scan/$(1).f
	$(SIMULATE) -f $(CHECKS)/scan/$(1).f --top $(1)_scan_tb +lengths=$(CHECKS)/scan/$(1)_lengths.hex \
	  > $(CHECKS)/scan/$(1).log 2>&1 || { tail -20 $(CHECKS)/scan/$(1).log; exit 1; }
	grep '^chain\|^SCAN' $(CHECKS)/scan/$(1).log
	grep -q '^SCAN PASS' $(CHECKS)/scan/$(1).log
endef

scan-sim: $(SCAN_NETLISTS_cid_top) $(BUILD)/cid_slice/scan_chains.txt $(BUILD)/cid_top/scan_chains.txt
	mkdir -p $(CHECKS)/scan
	$(call chain_lengths,$(BUILD)/cid_slice/scan_chains.txt) > $(CHECKS)/scan/cid_slice_lengths.hex
	{ $(call chain_lengths,$(BUILD)/cid_top/scan_chains.txt); \
	  for slice in 0 1 2 3; do $(call chain_lengths,$(BUILD)/cid_slice/scan_chains.txt); done; } \
	  > $(CHECKS)/scan/cid_top_lengths.hex
	$(call scan_level,cid_slice)
	$(call scan_level,cid_top)

# Clock-pin slew, every level, mode and corner
# Parasitics are the sign-off's extraction where it has run, and placement
# estimates otherwise, which the log names. The limit, in ns, stays 0.02 ns
# under the specification's clock transition limit of 0.4, so that a later
# metal-only change to the layout has room on the clock pins.
CLOCK_SLEW_LIMIT = 0.38
CHECK_DEF_cid_slice ?= $(BUILD)/cid_slice/final/cid_slice.def
CHECK_DEF_cid_top ?= $(BUILD)/cid_top/final/cid_top.def
signoff_spef = $(wildcard $(SIGNOFF_RESULTS)/$(SIGNOFF_NAME_$(1))/parasitics/$(CORNER_NAME_$(2)).spef)

clock_slew_session = \
	LEVEL=$(1) SIGNOFF_MODE=$(2) SIGNOFF_ROLE=$(3) SIGNOFF_CORNER=$(CORNER_NAME_$(3)) \
	LEFS="$(LEFS_$(1))" LIBS="$(CHECK_LIBS_$(3)) $(BLOCK_LIBS_$(1)_$(3))" DEF=$(CHECK_DEF_$(1)) \
	SDC=constraints/$(1)_$(2).sdc SPEF="$(call signoff_spef,$(1),$(3))" \
	CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) FLOW_HOME=$(FLOW_HOME) \
	$(ROUTER) flow/check_clock_slew.tcl > $(CHECKS)/clock_slew/$(1)_$(2)_$(3).log 2>&1 || failed=1; \
	grep '^CLOCK SLEW' $(CHECKS)/clock_slew/$(1)_$(2)_$(3).log \
	  || { echo "CLOCK SLEW FAIL $(1) $(2) $(3): no verdict, see $(CHECKS)/clock_slew/$(1)_$(2)_$(3).log"; failed=1; };

clock-slew: $(foreach level,$(CHECK_LEVELS),$(CHECK_DEF_$(level)))
	mkdir -p $(CHECKS)/clock_slew
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	  $(call clock_slew_session,$(level),$(mode),$(corner))))) \
	test $$failed -eq 0

# Clock trunks of each routed level
CLOCK_PORTS_cid_slice = clk
CLOCK_PORTS_cid_top = clk pclk

clock_trunk_level = \
	LEVEL=$(1) LEFS="$(LEFS_$(1))" DEF=$(CHECK_DEF_$(1)) CLOCK_PORTS="$(CLOCK_PORTS_$(1))" \
	$(ROUTER) flow/report_clock_trunks.tcl > $(CHECKS)/clock_trunks/$(1).txt 2>&1 || failed=1; \
	grep -A2 '^[0-9]* trunk nets' $(CHECKS)/clock_trunks/$(1).txt \
	  || { echo "CLOCK TRUNKS FAIL $(1): no verdict, see $(CHECKS)/clock_trunks/$(1).txt"; failed=1; };

clock-trunks: $(foreach level,$(CHECK_LEVELS),$(CHECK_DEF_$(level)))
	mkdir -p $(CHECKS)/clock_trunks
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(call clock_trunk_level,$(level))) \
	test $$failed -eq 0

# Flat timing of the top with the slices' netlists and parasitics under it
# FLAT_PARASITICS=estimate times the databases of one stage (the clock tree
# unless FLAT_STAGE says otherwise) on placement estimates, for use ahead of
# routing. The sign-off run reads the extracted SPEF of each level beside its
# final netlist.
FLAT_PARASITICS ?= spef
FLAT_STAGE ?= cts
FLAT_ESTIMATE_ODB_cid_slice ?= $(BUILD)/cid_slice/$(FLAT_STAGE).def.odb
FLAT_ESTIMATE_ODB_cid_top ?= $(BUILD)/cid_top/$(FLAT_STAGE).def.odb
ifeq ($(FLAT_PARASITICS),estimate)
FLAT_NETLIST_cid_slice = $(CHECKS)/flat_timing/cid_slice.v
FLAT_NETLIST_cid_top = $(CHECKS)/flat_timing/cid_top.v
flat_spef = $(CHECKS)/flat_timing/$(1).spef
FLAT_INPUTS = $(patsubst %.def.odb,%.def,$(FLAT_ESTIMATE_ODB_cid_slice) $(FLAT_ESTIMATE_ODB_cid_top))
FLAT_NOTE = placement estimates from $(FLAT_ESTIMATE_ODB_cid_slice) and $(FLAT_ESTIMATE_ODB_cid_top), not routed wires
else
FLAT_NETLIST_cid_slice = $(SIGNOFF_RESULTS)/$(SIGNOFF_NAME_cid_slice)/layout/final.v
FLAT_NETLIST_cid_top = $(SIGNOFF_RESULTS)/$(SIGNOFF_NAME_cid_top)/layout/final.v
flat_spef = $(SIGNOFF_RESULTS)/$(SIGNOFF_NAME_$(1))/parasitics/$(CORNER_NAME_$(2)).spef
FLAT_INPUTS =
FLAT_NOTE = extracted SPEF of the routed levels
endif

flat_estimate = \
	LIBS="$(CHECK_LIBS_slow)" FLOW_HOME=$(FLOW_HOME) ESTIMATE_ODB=$(FLAT_ESTIMATE_ODB_$(1)) \
	ESTIMATE_SPEF=$(CHECKS)/flat_timing/$(1).spef ESTIMATE_NETLIST=$(CHECKS)/flat_timing/$(1).v \
	$(ROUTER) flow/flat_timing.tcl > $(CHECKS)/flat_timing/$(1)_estimate.log 2>&1 \
	  || { tail -20 $(CHECKS)/flat_timing/$(1)_estimate.log; exit 1; }

flat_session = \
	SIGNOFF_MODE=$(1) SIGNOFF_ROLE=$(2) SIGNOFF_CORNER=$(CORNER_NAME_$(2)) LIBS="$(CHECK_LIBS_$(2))" \
	SLICE_NETLIST=$(FLAT_NETLIST_cid_slice) TOP_NETLIST=$(FLAT_NETLIST_cid_top) \
	SLICE_SPEF=$(call flat_spef,cid_slice,$(2)) TOP_SPEF=$(call flat_spef,cid_top,$(2)) \
	SDC=constraints/cid_top_$(1).sdc PARASITICS="$(FLAT_NOTE)" FLOW_HOME=$(FLOW_HOME) \
	$(ROUTER) flow/flat_timing.tcl > $(CHECKS)/flat_timing/$(1)_$(2).log 2>&1 || failed=1; \
	grep '^FLAT TIMING' $(CHECKS)/flat_timing/$(1)_$(2).log \
	  || { echo "FLAT TIMING FAIL $(1) $(2): no verdict, see $(CHECKS)/flat_timing/$(1)_$(2).log"; failed=1; };

flat-timing: $(FLAT_INPUTS)
	mkdir -p $(CHECKS)/flat_timing
	$(if $(FLAT_INPUTS),$(call flat_estimate,cid_slice))
	$(if $(FLAT_INPUTS),$(call flat_estimate,cid_top))
	@echo "flat timing on $(FLAT_NOTE)"
	@failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	test $$failed -eq 0

# Floorplan and scan targets on the final layouts, as CI judges the placed ones
.PHONY: final-layout-check
final-layout-check: $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/final/floorplan_check.txt)

define final_layout_check
$(BUILD)/$(1)/final/floorplan_check.txt: $(BUILD)/$(1)/final/$(1).def flow/check_floorplan.tcl
	LEFS="$(LEFS_$(1))" DEF=$$< VARS=$$($(1)_OBJECTS)/vars.tcl \
	  $(ROUTER) flow/check_floorplan.tcl > $$@.log 2>&1 || { grep '^FAIL\|CHECK' $$@.log; exit 1; }
	mv $$@.log $$@
	grep 'utilization\|CHECK' $$@
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call final_layout_check,$(level))))

# Current density in the supply grid of each finished level, from the currents
# that the sign-off's drop analysis wrote, against the technology LEF's
# average limits. current-density-damaged takes every current of the top four
# times over, where its worst piece reads over a quarter of its limit, and
# must fail.
.PHONY: current-density current-density-damaged
CURRENT_FILES = $(SIGNOFF_RESULTS)/$(SIGNOFF_NAME_$(1))/ir/VDD.current.csv $(SIGNOFF_RESULTS)/$(SIGNOFF_NAME_$(1))/ir/VSS.current.csv
current_density = $(PYTHON) flow/check_current_density.py --lef $(TECH_LEF) --def $(CHECK_DEF_$(1)) \
	--level $(1) $(2) $(call CURRENT_FILES,$(1))

current-density: $(foreach level,$(CHECK_LEVELS),$(CHECK_DEF_$(level))) flow/check_current_density.py
	mkdir -p $(CHECKS)/current_density
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS),$(call current_density,$(level)) > $(CHECKS)/current_density/$(level).txt 2>&1 \
	  || failed=1; cat $(CHECKS)/current_density/$(level).txt;) \
	test $$failed -eq 0

current-density-damaged: $(CHECK_DEF_cid_top) flow/check_current_density.py
	mkdir -p $(CHECKS)/current_density
	if $(call current_density,cid_top,--scale 4) > $(CHECKS)/current_density/damaged.txt 2>&1; then \
	    cat $(CHECKS)/current_density/damaged.txt; \
	    echo "current-density-damaged: the check passed currents four times over"; exit 1; \
	fi
	grep '^CURRENT DENSITY FAIL cid_top' $(CHECKS)/current_density/damaged.txt

# Masks of the ECO'd top against its base
# A metal-only ECO may change metal and via layers only. mask-check-damaged
# moves one standard cell of the ECO'd top by a site in a copy, and must fail.
.PHONY: mask-check mask-check-damaged
MASK_BASE_GDS ?= $(BUILD)/cid_top/final/cid_top.gds
MASK_ECO_GDS ?= $(BUILD)/eco/final/cid_top.gds
MASKS = $(CHECKS)/masks
check_masks = $(PYTHON) flow/check_masks.py compare --top cid_top --jobs $(THREADS) $(1) $(2)

mask-check: $(MASK_BASE_GDS) $(MASK_ECO_GDS) flow/check_masks.py
	mkdir -p $(MASKS)
	$(call check_masks,$(MASK_BASE_GDS),$(MASK_ECO_GDS)) > $(MASKS)/masks.txt 2>&1 || failed=1; \
	  grep -v ' 0\.000 *0$$' $(MASKS)/masks.txt; test -z "$$failed" && grep -q '^MASKS PASS' $(MASKS)/masks.txt

mask-check-damaged: $(MASK_BASE_GDS) $(MASK_ECO_GDS) flow/check_masks.py
	mkdir -p $(MASKS)
	$(PYTHON) flow/check_masks.py move-cell --top cid_top $(MASK_ECO_GDS) $(MASKS)/moved_cell.gds
	if $(call check_masks,$(MASK_BASE_GDS),$(MASKS)/moved_cell.gds) > $(MASKS)/damaged.txt 2>&1; then \
	    cat $(MASKS)/damaged.txt; echo "mask-check-damaged: the check passed a moved cell"; exit 1; \
	fi
	grep -v ' 0\.000 *0$$' $(MASKS)/damaged.txt
	grep -q '^MASKS FAIL: base layers differ' $(MASKS)/damaged.txt

# Free tracks around the spare groups of each finished level, for the record
SPARE_TRACK_MARGIN = 20
.PHONY: spare-tracks
spare-tracks: $(foreach level,$(CHECK_LEVELS),$(CHECK_DEF_$(level)))
	mkdir -p $(CHECKS)/spare_tracks
	@failed=0; \
	$(foreach level,$(CHECK_LEVELS), \
	  ODB=$(dir $(CHECK_DEF_$(level)))$(level).odb MARGIN=$(SPARE_TRACK_MARGIN) $(ROUTER) flow/spare_tracks.tcl \
	    > $(CHECKS)/spare_tracks/$(level).txt 2>&1 || failed=1; \
	  grep '^SPARE TRACKS' $(CHECKS)/spare_tracks/$(level).txt || failed=1;) \
	test $$failed -eq 0
