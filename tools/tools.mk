# Tool commands: synthesis, place and route, simulation, equivalence

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 4

# Kit views
STDCELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIB = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# Synthesis
# Words after the script: -top, -out, -sdc, and for a level with a hardened block -blackbox and
# that block's Liberty view as one more -macro. The part's lane count is a define of the RTL.
SYNTHESIZE = gatesyn tools/synth.tcl -threads $(THREADS) -lib $(SLOW_LIB) -lef $(TECH_LEF) \
    $(addprefix -macro ,$(SRAM_SLOW_LIBS)) -define CID_LANES=$(CID_LANES)

# Reference for the equivalence checker: add --top, -o and the top's file
REFERENCE_RTL ?= rtl
SYNTH_REFERENCE = gatesyn ref --threads $(THREADS) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIBS)) \
    -I $(REFERENCE_RTL) -y $(REFERENCE_RTL) -D CID_LANES=$(CID_LANES)

# Place and route
# The router takes OpenROAD's scripts and the stock flow's variables.
ROUTER = laypnr -no_init -no_splash -threads $(THREADS) -exit
ROUTER_EXE = /usr/local/bin/laypnr
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS)
TIMER = $(ROUTER)
# The router's own commands that the layout's scripts reach through procedures
export ROUTER_HOOKS = $(abspath tools/router_hooks.tcl)

# Simulation
SEED ?= 1
SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
SIM_MODELS = +define+FUNCTIONAL $(SRAM_MODELS) tests/models/sg13g2_slgcp_1.v
# Four-state run: add -f FILES.f --top BENCH
SIMULATE = poppy sim --seed $(SEED) --threads $(THREADS)
# The same from a random start of one module's registers: add the module's name
SIMULATE_RANDOM = $(SIMULATE) --two-state=random:$(SEED) --two-state-module
VERILATE = verilator --binary --timing -Wno-fatal -j $(THREADS)
LINT = verilator --lint-only -Wall

# Equivalence
# Job files name paths from their own folder, and the checker refuses inputs in that folder
# itself, so the reference and the netlist are copied one folder below. It also refuses a
# path through a link, such as a build folder that links elsewhere, so it runs in the real one. EQUIV_NETLIST_<level>
# names the netlist to prove, the synthesized one unless the flow gives its last.
EQUIV = eqcheck --config
EQUIV_WALL_SECONDS ?= 3600
EQUIV_LEVELS = cid_slice cid_top
EQUIV_CLOCKS_cid_slice = clk
EQUIV_CLOCKS_cid_top = clk, pclk
# The last netlist of the flow has its scan chains stitched, so the scan outputs come off
# the reference and off the netlist's copy, and scan_en is held at 0 in the job.
EQUIV_REFERENCE_FLAGS_cid_slice = --remove-port scan_out
EQUIV_REFERENCE_FLAGS_cid_top = --blackbox cid_slice --remove-port scan_out
EQUIV_NETLIST_cid_slice ?= $(BUILD)/cid_slice/final/cid_slice.v
EQUIV_NETLIST_cid_top ?= $(BUILD)/cid_top/final/cid_top.v

# The ECO'd top against the changed RTL, in $(BUILD)/eco/equiv, when an ECO is given
ifneq ($(ECO_PATCH),)
EQUIV_TOP_eco = cid_top
EQUIV_CLOCKS_eco = $(EQUIV_CLOCKS_cid_top)
EQUIV_REFERENCE_FLAGS_eco = $(EQUIV_REFERENCE_FLAGS_cid_top)
EQUIV_NETLIST_eco ?= $(BUILD)/eco/final/cid_top.v
EQUIV_LEVELS += eco
endif
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB) $(SRAM_SLOW_LIBS),'$(lib)'))

.PRECIOUS: $(BUILD)/%/equiv/in/ref.v $(BUILD)/%/equiv/job.yaml

$(BUILD)/%/equiv/in/ref.v: rtl/%.v $(wildcard rtl/*.v rtl/*.vh) $(PART_FILE)
	mkdir -p $(@D)
	$(SYNTH_REFERENCE) --top $* $(EQUIV_REFERENCE_FLAGS_$*) --findings $@.found -o $@ $<

ifneq ($(ECO_PATCH),)
$(BUILD)/eco/equiv/in/ref.v: REFERENCE_RTL = $(BUILD)/eco/src/rtl
$(BUILD)/eco/equiv/in/ref.v: $(BUILD)/eco/src.stamp
	mkdir -p $(@D)
	$(SYNTH_REFERENCE) --top cid_top $(EQUIV_REFERENCE_FLAGS_eco) --findings $@.found -o $@ $(BUILD)/eco/src/rtl/cid_top.v
endif

define equiv_netlist
$(BUILD)/$(1)/equiv/in/netlist.v: $$(EQUIV_NETLIST_$(1))
	mkdir -p $$(@D)
	perl -0pe 's/(module\s+\w+\s*\([^;]*?)(,\s*scan_out\b|\bscan_out\s*,)/$$$$1/s; s/^(\s*)output\s+(\[\d+:0\]\s+)?scan_out;/$$$$1wire $$$$2scan_out;/m' $$< > $$@
	grep -q 'wire .*scan_out;' $$@
endef
$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_netlist,$(level))))

# An x in the RTL (a read past the end of an array, say) may take any value in the netlist, which
# the checker allows only under golden_x: dont_care. The reference's findings tell whether one is there.
$(BUILD)/%/equiv/job.yaml: $(BUILD)/%/equiv/in/ref.v $(BUILD)/%/equiv/in/netlist.v
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $<.found; then x=dont_care; else x=free; fi; \
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(or $(EQUIV_TOP_$*),$*)'" \
	    "verilog_design2_top: '$(or $(EQUIV_TOP_$*),$*)'" \
	    "liberty_files: [$(EQUIV_LIBERTY)]" \
	    "mode: replace" \
	    "golden_x: $$x" \
	    "coarse_cells: true" \
	    "clock: [$(EQUIV_CLOCKS_$*)]" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "control_rule: off" \
	    "hints: ['../synth/stages']" \
	    "budget_wall_s: $(EQUIV_WALL_SECONDS)" \
	    "threads: $(THREADS)" > $@

$(BUILD)/%/equiv/result.txt: $(BUILD)/%/equiv/job.yaml
	cd $$(realpath $(@D)) && $(EQUIV) job.yaml > equiv.log 2>&1
	cp $(@D)/equiv.log $@

# Equivalence of the finished netlists as an own check of the sign-off: a
# verdict of equal at every level (and at the ECO'd top, when an ECO is given)
.PHONY: equiv-final equiv-eco
equiv-eco: $(BUILD)/eco/equiv/result.txt
	grep -h 'Verdict' $<
equiv-final: $(foreach level,$(EQUIV_LEVELS),$(BUILD)/$(level)/equiv/result.txt)
	grep -h 'Verdict' $^
