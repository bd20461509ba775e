# A functional ECO of the top on the finished database of this tree's release
# The patch (ECO_PATCH, for patch -p1) changes a copy of the sources; the
# release's sources, its layout scripts and its databases stay as they are,
# and the slices are not touched. Release 1.1 was made so (commit a99b3bc).
# ECO_NEW_RUN names the bench run that the change adds, which must fail on
# the release's RTL; ECO_BENCH_EXTRA adds runs that the design file leaves out.

ECO = $(BUILD)/eco
ECO_NEW_RUN ?=
ECO_BENCH_EXTRA ?=
ECO_SOURCE = $(ECO)/src
ECO_TREE = rtl tb model tests design.json
ECO_NAME ?= cid_top-eco
ECO_SPARES ?=
ECO_RESULTS = $(abspath $(ECO))/orfs/results/ihp-sg13g2/cid_top/base
ECO_OBJECTS = $(abspath $(ECO))/orfs/objects/ihp-sg13g2/cid_top/base
ECO_FLOW = $(FLOW_MAKE) --no-print-directory \
    DESIGN_CONFIG=$(ROOT)/flow/cid_top/config.mk FLOW_ROOT=$(ROOT)/flow PART=$(PART) \
    WORK_HOME=$(abspath $(ECO))/orfs SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
    SDC_FILE=$(abspath $(SDC_cid_top)) CLOCKED_SDC=$(abspath $(SDC_cid_top)) \
    -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc
ECO_FINAL = $(ECO)/final
ECO_MACRO_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(SLICE_VIEWS)/cid_slice_slow.lib

.PHONY: eco eco-sources eco-bench eco-bench-release eco-test eco-checks eco-layout-check

eco: $(ECO_FINAL)/cid_top.def $(ECO_FINAL)/cid_top.png $(ECO_FINAL)/cid_top_change.png $(ECO_FINAL)/cid_top.v \
     $(ECO)/synth/cid_top.v $(ECO)/src.stamp

# Changed sources
# The copy is refreshed by content, so that an unchanged file keeps its date
# and nothing downstream is redone. The sign-off's design file names the copy.
eco-sources:
	rm -rf $(ECO)/src.new
	mkdir -p $(ECO)/src.new $(ECO_SOURCE)
	cp -r $(ECO_TREE) $(ECO)/src.new/
	cd $(ECO)/src.new && patch -p1 -s --no-backup-if-mismatch < $(ROOT)/$(ECO_PATCH)
	$(PYTHON) flow/eco_design.py $(ECO)/src.new/design.json $(ECO_SOURCE) > $(ECO)/src.new/design_eco.json
	mkdir -p $(ECO)/src.new/faults
	for fault in tests/faults/*.patch; do \
	    sed -E 's#^(---|\+\+\+) ([ab])/#\1 \2/$(ECO_SOURCE)/#' $$fault > $(ECO)/src.new/faults/$$(basename $$fault); \
	done
	rsync -r --checksum --delete $(ECO)/src.new/ $(ECO_SOURCE)/
	rm -rf $(ECO)/src.new

$(ECO)/src.stamp: $(ECO_PATCH) flow/eco_design.py FORCE
	$(MAKE) --no-print-directory eco-sources
	$(call content_stamp,$$(find $(ECO_SOURCE) -type f | sort))

# Synthesis of the changed RTL, the same script and settings as the release's
$(ECO)/synth/cid_top.v: $(ECO)/src.stamp constraints/cid_top_func.sdc $(GRADE) tools/synth.tcl $(SLICE_VIEW)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTHESIZE) -top cid_top -sdc constraints/cid_top_func.sdc -out $(@D) -rtl $(ECO_SOURCE)/rtl \
	    -blackbox cid_slice $(addprefix -macro ,$(SLICE_VIEW)) > $(@D)/synth.log 2>&1
	cp constraints/cid_top_func.sdc $(@D)/cid_top.sdc
	cp constraints/cid_top_shift.sdc $(@D)/cid_top_shift.sdc
	cp $(GRADE) $(@D)/

# The start: netlist of the release's finished top
$(ECO)/start.v: $(BUILD)/cid_top/final/cid_top.def $(LAYOUT_SCRIPTS)/write_netlist.tcl
	mkdir -p $(@D)
	ODB=$(BUILD)/cid_top/final/cid_top.odb OUT=$@ $(ROUTER) $(LAYOUT_SCRIPTS)/write_netlist.tcl > $@.log 2>&1

ifneq ($(ECO_SPARES),)
# The change on the base's spare cells (ECO_SPARES gives its cells and the pins
# that it moves): spares joined, touched nets routed again, metal only. No
# repair follows, since it would add or resize cells.
$(ECO)/change.odb: $(ECO_SPARES) $(BUILD)/cid_top/final/cid_top.def $(LAYOUT_SCRIPTS)/eco_spares.tcl \
                   $(LAYOUT_SCRIPTS)/via_resistance.tcl $(ROUTER_HOOKS) tools/eco_hooks.tcl
	mkdir -p $(@D)
	ODB_IN=$(BUILD)/cid_top/final/cid_top.odb ODB_OUT=$@ CHANGE=$(ECO_SPARES) REPORT=$(ECO)/change.txt \
	  SDC=$(SDC_cid_top) SLOW_LIBS="$(SLOW_LIBS_cid_top)" FAST_LIBS="$(FAST_LIBS_cid_top)" \
	  ECO_HOOKS=$(abspath tools/eco_hooks.tcl) \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/eco_spares.tcl > $(ECO)/change.log 2>&1 \
	  || { tail -20 $(ECO)/change.log; exit 1; }
	grep 'FLW-014[4-7]' $(ECO)/change.log

$(ECO)/eco.odb: $(ECO)/change.odb
	cp $< $@
else
# Changed cones, and the ECO's costs as the cones give them
$(ECO)/cones.tcl: $(ECO)/synth/cid_top.v $(ECO)/start.v flow/eco_cones.py
	$(PYTHON) flow/eco_cones.py --release $(ECO)/start.v --changed $(ECO)/synth/cid_top.v \
	    --lib $(SLOW_LIB) $(addprefix --macro-lib ,$(ECO_MACRO_LIBS)) \
	    --tcl $@ --report $(ECO)/cones.json | tee $(ECO)/cones.txt

# The change on the finished database: cones in, dead logic out, new cells
# placed, touched nets routed, antennas and fill
$(ECO)/change.odb: $(ECO)/cones.tcl $(BUILD)/cid_top/final/cid_top.def $(LAYOUT_SCRIPTS)/eco_change.tcl \
                   $(LAYOUT_SCRIPTS)/via_resistance.tcl $(ROUTER_HOOKS) tools/eco_hooks.tcl
	ODB_IN=$(BUILD)/cid_top/final/cid_top.odb ODB_OUT=$@ CONES=$(ECO)/cones.tcl REPORT=$(ECO)/change.txt \
	  SDC=$(SDC_cid_top) SLOW_LIBS="$(SLOW_LIBS_cid_top)" FAST_LIBS="$(FAST_LIBS_cid_top)" \
	  ECO_HOOKS=$(abspath tools/eco_hooks.tcl) \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/eco_change.tcl > $(ECO)/change.log 2>&1 \
	  || { tail -20 $(ECO)/change.log; exit 1; }
	grep 'FLW-011[4-8]' $(ECO)/change.log

# Timing repair on extracted wires, as at every level: a copy when all is met
$(ECO)/eco.odb: $(ECO)/change.odb $(LAYOUT_SCRIPTS)/eco.tcl $(LAYOUT_SCRIPTS)/via_resistance.tcl $(ROUTER_HOOKS)
	ODB_IN=$(ECO)/change.odb ODB_OUT=$@ SDC=$(SDC_cid_top) \
	  SLOW_LIBS="$(SLOW_LIBS_cid_top)" FAST_LIBS="$(FAST_LIBS_cid_top)" \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/eco.tcl > $(ECO)/eco.log 2>&1 \
	  || { tail -20 $(ECO)/eco.log; exit 1; }
	grep FLW-010 $(ECO)/eco.log
endif

# Finishing in a flow folder of its own, with the release's constraints
$(ECO_FINAL)/cid_top.def: $(ECO)/eco.odb
	rm -rf $(abspath $(ECO))/orfs
	mkdir -p $(ECO_RESULTS)
	cp $(ECO)/eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(cid_top_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-finish do-gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.odb $(@D)/cid_top.odb
	cp $(ECO_RESULTS)/6_final.gds $(@D)/cid_top.gds
	cp $(ECO_RESULTS)/6_final.def $@
	ODB=$(@D)/cid_top.odb LIBS="$(SLOW_LIBS_cid_top)" SDC=$(SDC_cid_top) \
	  $(ROUTER) $(LAYOUT_SCRIPTS)/report_clock.tcl > $(@D)/clock.txt 2>&1
$(ECO_FINAL)/cid_top.gds: $(ECO_FINAL)/cid_top.def

$(ECO_FINAL)/cid_top.png: $(ECO_FINAL)/cid_top.def $(LAYOUT_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_cid_top)" DEF=$< PNG=$@ \
	  openroad -exit -no_init $(LAYOUT_SCRIPTS)/picture.tcl

# The ECO's new or joined cells, with 20 um around them
ECO_ZOOM = $(if $(ECO_SPARES),ZOOM_FILE=$(ECO)/change_cells.txt,ZOOM_PREFIX=eco1_)
$(ECO_FINAL)/cid_top_change.png: $(ECO_FINAL)/cid_top.def $(LAYOUT_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_cid_top)" DEF=$< PNG=$@ $(ECO_ZOOM) \
	  openroad -exit -no_init $(LAYOUT_SCRIPTS)/picture.tcl

$(ECO_FINAL)/cid_top.v: $(ECO_FINAL)/cid_top.def $(LAYOUT_SCRIPTS)/write_netlist.tcl
	ODB=$(ECO_FINAL)/cid_top.odb OUT=$@ $(ROUTER) $(LAYOUT_SCRIPTS)/write_netlist.tcl > $@.log 2>&1

# Testbench on the changed sources, and the change's new run on the
# release's RTL, where it must fail
ECO_BENCH_DIR = $(ECO)/bench
ECO_BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['files']))" 2>/dev/null)
ECO_BENCH_TB = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['bench']['files']))" 2>/dev/null)
ECO_BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(p.split()[0][6:] + ''.join(',' + w for w in p.split()[1:]) for p in json.load(open('$(ECO_SOURCE)/design.json'))['bench']['plusargs']))" 2>/dev/null) $(ECO_BENCH_EXTRA)

eco_verilate = cd $(ECO_SOURCE) && $(VERILATE) --top-module cid_tb -I$(1) $(SIM_MODELS) \
    $(addprefix $(1)/,$(notdir $(ECO_BENCH_RTL))) $(ECO_BENCH_TB) -Mdir $(abspath $(2)) > $(abspath $(2))/build.log 2>&1

eco_run = cd $(ECO_SOURCE) && $(abspath $(1))/Vcid_tb $$(echo "+test=$(2)" | tr ',' ' ') +period_ns=$(CLK_PERIOD_NS) \
    > $(abspath $(3)) 2>&1; grep -qE '^BENCH PASS' $(abspath $(3)) && ! grep -qE '^BENCH FAIL|Assertion failed|%Error' $(abspath $(3))

eco-bench: $(ECO)/src.stamp
	mkdir -p $(ECO_BENCH_DIR)/patched
	$(call eco_verilate,rtl,$(ECO_BENCH_DIR)/patched)
	@failed=0; passed=0; \
	for run in $(ECO_BENCH_RUNS); do \
	    log=$(ECO_BENCH_DIR)/patched/$$(echo $$run | tr ',+=' '___').log; \
	    if ( $(call eco_run,$(ECO_BENCH_DIR)/patched,$$run,$$log) ); then \
	        passed=$$((passed + 1)); echo "eco bench $$run: pass"; \
	    else failed=$$((failed + 1)); echo "eco bench $$run: FAIL ($$log)"; fi; \
	done; \
	echo "eco bench: $$passed passed, $$failed failed"; test $$failed -eq 0

eco-bench-release: $(ECO)/src.stamp
	test -n "$(ECO_NEW_RUN)" || { echo "eco-bench-release: ECO_NEW_RUN is not set"; exit 1; }
	mkdir -p $(ECO_BENCH_DIR)/release
	$(call eco_verilate,$(ROOT)/rtl,$(ECO_BENCH_DIR)/release)
	if ( $(call eco_run,$(ECO_BENCH_DIR)/release,$(ECO_NEW_RUN),$(ECO_BENCH_DIR)/release/$(ECO_NEW_RUN).log) ); then \
	    echo "eco-bench-release: the run $(ECO_NEW_RUN) passed on the release's RTL"; exit 1; fi
	grep -m5 'BENCH FAIL' $(ECO_BENCH_DIR)/release/$(ECO_NEW_RUN).log
	@echo "eco-bench-release: the run $(ECO_NEW_RUN) fails on the release's RTL, as it must"

eco-test: eco-bench eco-bench-release

# Floorplan and scan targets on the ECO'd layout
$(ECO_FINAL)/floorplan_check.txt: $(ECO_FINAL)/cid_top.def flow/check_floorplan.tcl
	LEFS="$(LEFS_cid_top)" DEF=$< VARS=$(cid_top_OBJECTS)/vars.tcl \
	  $(ROUTER) flow/check_floorplan.tcl > $@.log 2>&1 || { grep '^FAIL\|CHECK' $@.log; exit 1; }
	mv $@.log $@
	grep 'utilization\|CHECK' $@
eco-layout-check: $(ECO_FINAL)/floorplan_check.txt

# The project's own checks on the ECO'd top, with the release's slice
ECO_CHECK_VARS = CHECK_LEVELS=cid_top CHECKS=$(BUILD)/checks_eco SIGNOFF_NAME_cid_top=$(ECO_NAME) \
    CHECK_DEF_cid_top=$(ECO_FINAL)/cid_top.def SCAN_NETLIST_cid_top=$(ECO_FINAL)/cid_top.v \
    FEED_DEF=$(ECO_FINAL)/cid_top.def FEED_ODB=$(ECO_FINAL)/cid_top.odb FEED_OUT=$(BUILD)/feed_eco XCHECK_DIR=$(BUILD)/xcheck_eco \
    DESIGN_JSON=$(ECO_SOURCE)/design_eco.json XCHECK_ARGS=+cases=$(ECO_SOURCE)/tests/cases/
ECO_OWN_CHECKS = scan-sim clock-slew clock-trunks flat-timing xcheck feed-check current-density \
    current-density-damaged
eco-checks: eco
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) $(ECO_OWN_CHECKS) eco-layout-check eco-test equiv-eco \
	    $(if $(ECO_SPARES),mask-check mask-check-damaged)
