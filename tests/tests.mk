# Model checks, generated cases and the project's own simulations

PYTHON ?= python3
PYTHONPATH := $(CURDIR)/model
export PYTHONPATH

DESIGN_JSON_l23 = design.json
DESIGN_JSON_l8 = designs/cid_top_l8.json
DESIGN_JSON ?= $(DESIGN_JSON_$(PART))
BENCH_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
BENCH_TB = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
BENCH_RUNS = workload overlap phases malformed queue_full settings core_reset apb_reset sweep sweep,+seed=7 gaps,+seed=3 loops \
    queue_depth drop_flag drop_cut rounds cut_noise drop_cut_counter read_reset
BENCH_DIR = $(BUILD)/bench
BENCH_LANES = $(or $(LANES_OVERRIDE),$(CID_LANES))

.PHONY: model-check cases-check bench bench-lanes40 xcheck unit

# model checks
model-check:
	$(PYTHON) tests/check_model.py

# The committed cases must be what the generator writes now.
cases-check:
	$(PYTHON) tests/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	@test -z "$$(git ls-files --others --exclude-standard -- tests/cases)" \
	    || { git ls-files --others --exclude-standard -- tests/cases; echo "cases-check: case files not in git"; exit 1; }

# testbench, every run
$(BENCH_DIR)/L$(BENCH_LANES)/Vcid_tb: $(BENCH_RTL) $(BENCH_TB) rtl/cid_config.vh
	mkdir -p $(@D)
	$(VERILATE) --top-module cid_tb -Irtl -DCID_LANES=$(BENCH_LANES) \
	    $(SIM_MODELS) $(BENCH_RTL) $(BENCH_TB) -Mdir $(@D) > $(@D)/build.log 2>&1

bench: $(BENCH_DIR)/L$(BENCH_LANES)/Vcid_tb
	@failed=0; passed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo "+test=$$run" | tr ',' ' '); \
	    log=$(BENCH_DIR)/L$(BENCH_LANES)/$$(echo $$run | tr ',+=' '___').log; \
	    $< $$args +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
	    if grep -qE '^BENCH PASS' $$log && ! grep -qE '^BENCH FAIL|Assertion failed|%Error' $$log; then \
	        passed=$$((passed + 1)); echo "bench $$run: pass $$(grep FIGURE $$log | tr '\n' ' ')"; \
	    else failed=$$((failed + 1)); echo "bench $$run: FAIL ($$log)"; fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; test $$failed -eq 0

# Benches on damaged copies of rtl/, each with one patch from tests/damage: folder, patch
define damaged_bench
$(BENCH_DIR)/$(1)/src/rtl/cid_config.vh $(addprefix $(BENCH_DIR)/$(1)/src/,$(BENCH_RTL)) &: rtl/*.v rtl/*.vh $(2)
	rm -rf $(BENCH_DIR)/$(1)/src
	mkdir -p $(BENCH_DIR)/$(1)/src
	cp -r rtl $(BENCH_DIR)/$(1)/src/
	patch -s -p1 -d $(BENCH_DIR)/$(1)/src < $(2)

$(BENCH_DIR)/$(1)/Vcid_tb: $(addprefix $(BENCH_DIR)/$(1)/src/,$(BENCH_RTL)) $(BENCH_DIR)/$(1)/src/rtl/cid_config.vh $(BENCH_TB)
	$(VERILATE) --top-module cid_tb -I$(BENCH_DIR)/$(1)/src/rtl -DCID_LANES=$(BENCH_LANES) $(SIM_MODELS) \
	    $(addprefix $(BENCH_DIR)/$(1)/src/,$(BENCH_RTL)) $(BENCH_TB) -Mdir $$(@D) > $$(@D)/build.log 2>&1 \
	    || { tail -n 20 $$(@D)/build.log; exit 1; }
endef

# The sweep runs on a copy whose lane hold registers load in every cycle: passes only when
# every one of them fails on the reports.
BENCH_DAMAGED_RUNS = sweep sweep,+seed=7
BENCH_DAMAGED_CASES ?= tests/cases/
$(eval $(call damaged_bench,damaged,tests/damage/lane_hold_every_cycle.patch))

.PHONY: bench-damaged

bench_damaged_log = $(BENCH_DIR)/damaged/$$(echo $$run | tr ',+=' '___').log

# the two runs go side by side
bench-damaged: $(BENCH_DIR)/damaged/Vcid_tb
	@for run in $(BENCH_DAMAGED_RUNS); do \
	    $< $$(echo "+test=$$run" | tr ',' ' ') +cases=$(BENCH_DAMAGED_CASES) +period_ns=$(CLK_PERIOD_NS) > $(bench_damaged_log) 2>&1 & \
	done; wait; \
	caught=0; missed=0; \
	for run in $(BENCH_DAMAGED_RUNS); do \
	    if grep -qE '^BENCH FAIL: (report [0-9]+ |[0-9]+ of [0-9]+ reports|[0-9]+ reports, expected)' $(bench_damaged_log) \
	        && ! grep -qE '^BENCH PASS' $(bench_damaged_log); then \
	        caught=$$((caught + 1)); echo "bench-damaged $$run: fails, as it must"; \
	        grep -m 3 -E '^BENCH FAIL' $(bench_damaged_log); \
	    else missed=$$((missed + 1)); echo "bench-damaged $$run: MISSED, no report failed ($(bench_damaged_log))"; fi; \
	done; \
	echo "bench-damaged: $$caught of $(words $(BENCH_DAMAGED_RUNS)) runs fail on the damaged lanes"; test $$missed -eq 0

# The read_reset run on a copy in which a read that rst_n meets while it waits ends without
# pslverr: passes only when the run fails on those reads' pslverr.
BENCH_DAMAGED_READ_LOG = $(BENCH_DIR)/damaged_read/read_reset.log
$(eval $(call damaged_bench,damaged_read,tests/damage/read_reset_no_error.patch))

.PHONY: bench-damaged-read

bench-damaged-read: $(BENCH_DIR)/damaged_read/Vcid_tb
	@$< +test=read_reset +period_ns=$(CLK_PERIOD_NS) > $(BENCH_DAMAGED_READ_LOG) 2>&1; \
	caught=$$(grep -cE '^BENCH FAIL: read of 0x0[0-9a-f]{2} ended with pslverr 0, expected 1$$' $(BENCH_DAMAGED_READ_LOG)); \
	if [ "$$caught" -gt 0 ] && ! grep -qE '^BENCH PASS' $(BENCH_DAMAGED_READ_LOG); then \
	    echo "bench-damaged-read read_reset: fails, as it must, on $$caught reads"; \
	    grep -m 3 -E '^BENCH FAIL' $(BENCH_DAMAGED_READ_LOG); \
	else echo "bench-damaged-read read_reset: MISSED, no read failed on its pslverr ($(BENCH_DAMAGED_READ_LOG))"; exit 1; fi

# The review's R3 run at the top of the lane range.
bench-lanes40:
	$(MAKE) bench LANES_OVERRIDE=40 BENCH_RUNS="phases workload"

# unit benches of the demodulator, the slice at every lane count, and the top's own units
UNIT_DIR = $(BUILD)/unit
UNIT_SLICE_LANES = 32 40 8
UNIT_TOP_LANES = 32 8

unit:
	@mkdir -p $(UNIT_DIR)
	@export PDK_ROOT=$(PDK_ROOT); failed=0; \
	if $(VERILATE) --assert --top-module cid_demod_tb -f tests/unit/demod/files.f \
	        -Mdir $(UNIT_DIR)/demod > $(UNIT_DIR)/demod.build.log 2>&1 \
	    && $(UNIT_DIR)/demod/Vcid_demod_tb +period_ns=$(CLK_PERIOD_NS) > $(UNIT_DIR)/demod.log 2>&1 \
	    && tail -n 5 $(UNIT_DIR)/demod.log | grep -q '^BENCH PASS' \
	    && ! grep -qE '^BENCH FAIL|Assertion failed|%Error' $(UNIT_DIR)/demod.log; then \
	    echo "unit demod: pass"; \
	else failed=$$((failed + 1)); echo "unit demod: FAIL ($(UNIT_DIR)/demod*.log)"; fi; \
	for lanes in $(UNIT_SLICE_LANES); do \
	    if $(VERILATE) --assert -DTB_LANES=$$lanes --top-module tb_cid_slice -f tests/unit/slice/slice.f \
	            -Mdir $(UNIT_DIR)/slice$$lanes > $(UNIT_DIR)/slice$$lanes.build.log 2>&1 \
	        && $(UNIT_DIR)/slice$$lanes/Vtb_cid_slice +cases=tests/cases/unit_slice/lanes$$lanes \
	            > $(UNIT_DIR)/slice$$lanes.log 2>&1 \
	        && tail -n 5 $(UNIT_DIR)/slice$$lanes.log | grep -q '^BENCH PASS' \
	        && ! grep -qE '^BENCH FAIL|Assertion failed|%Error' $(UNIT_DIR)/slice$$lanes.log; then \
	        echo "unit slice L=$$lanes: pass"; \
	    else failed=$$((failed + 1)); echo "unit slice L=$$lanes: FAIL ($(UNIT_DIR)/slice$$lanes*.log)"; fi; \
	done; \
	for lanes in $(UNIT_TOP_LANES); do \
	    if LANES=$$lanes BUILD=$(abspath $(UNIT_DIR))/top$$lanes sh tests/unit/top/run.sh > $(UNIT_DIR)/top$$lanes.log 2>&1; then \
	        echo "unit top L=$$lanes: pass"; \
	    else failed=$$((failed + 1)); echo "unit top L=$$lanes: FAIL ($(UNIT_DIR)/top$$lanes*.log)"; fi; \
	done; \
	echo "unit: $$failed failed"; test $$failed -eq 0

# four-state run: no control output unknown after reset
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_ARGS ?=
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' -I$(dir $(firstword $(BENCH_RTL))) +define+CID_LANES=$(BENCH_LANES) $(SIM_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(XCHECK_DIR)/files.f
	$(SIMULATE) -f $(XCHECK_DIR)/files.f --top cid_tb +test=overlap +period_ns=$(CLK_PERIOD_NS) $(XCHECK_ARGS) > $(XCHECK_DIR)/run.log 2>&1
	grep -q '^BENCH PASS' $(XCHECK_DIR)/run.log
	! grep -q '^BENCH FAIL' $(XCHECK_DIR)/run.log
	@echo "xcheck: four-state run passed with no unknown control output after reset"

# Gate check: every port of the top and of each slice, cycle for cycle, against a build in
# which every clock gate passes the clock unchanged. The tracers are generated from the
# elaborated design of each build, so a port added later is traced with no change here.
GATE_DIR = $(BUILD)/gate_check
GATE_RUNS = $(BENCH_RUNS) $(filter-out $(BENCH_RUNS),queue_full)
GATE_DAMAGED_RUNS ?= workload
GATE_MODULES = cid_top cid_slice
# The lane hold registers have no load enable of their own, their gate is the enable, so
# that gate keeps the kit's model in the reference and is not checked here.
GATE_KEEP ?= u_lane.u_hold_gate
GATE_JOBS = $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)
GATE_DEFINES = -DCID_LANES=$(BENCH_LANES)
GATE_RTL := $(BENCH_RTL)
GATE_OPEN_RTL = $(patsubst rtl/cid_clock_gate.v,tests/gate_check/open_clock_gate.v,$(GATE_RTL))
GATE_DAMAGED_SRC = $(GATE_DIR)/damaged/src
GATE_DAMAGED_RTL = $(addprefix $(GATE_DAMAGED_SRC)/,$(GATE_RTL))
# the simulator's dump of the elaborated design, without building it
GATE_ELABORATE = $(filter-out --binary,$(VERILATE)) --json-only
GATE_SCRIPTS = tests/gate_check/gen_tracer.py tests/gate_check/gate_check.py

.PHONY: gate-check gate-check-damaged

# build: folder, include folder, design files
define gate_build
$(GATE_DIR)/$(1)/Vcid_tb: $(3) $(BENCH_TB) $(2)/cid_config.vh $(GATE_SCRIPTS)
	mkdir -p $$(@D)
	$(GATE_ELABORATE) --top-module cid_top -I$(2) $(GATE_DEFINES) $(SIM_MODELS) $(3) \
	    -Mdir $$(@D)/ports > $$(@D)/ports.log 2>&1 || { tail -n 20 $$(@D)/ports.log; exit 1; }
	$(PYTHON) tests/gate_check/gen_tracer.py --json $$(@D)/ports/Vcid_top.tree.json \
	    $(addprefix --module ,$(GATE_MODULES)) --out $$(@D)/tracer.sv
	$(VERILATE) --top-module cid_tb -I$(2) $(GATE_DEFINES) $(SIM_MODELS) $(3) $(BENCH_TB) $$(@D)/tracer.sv \
	    -Mdir $$(@D) > $$(@D)/build.log 2>&1 || { tail -n 20 $$(@D)/build.log; exit 1; }
endef
$(eval $(call gate_build,design,rtl,$(GATE_RTL)))
$(eval $(call gate_build,reference,rtl,$(GATE_OPEN_RTL)))
$(eval $(call gate_build,damaged,$(GATE_DAMAGED_SRC)/rtl,$(GATE_DAMAGED_RTL)))

# The open gate stands in for rtl/cid_clock_gate.v, and a design list without that file
# would give two equal builds and a check that passes on anything.
$(GATE_DIR)/reference/Vcid_tb: | gate-open-check
.PHONY: gate-open-check
gate-open-check:
	@test -n "$(filter rtl/cid_clock_gate.v,$(GATE_RTL))" \
	    || { echo "gate-check: rtl/cid_clock_gate.v is not among the design files"; exit 1; }

$(GATE_DAMAGED_SRC)/rtl/cid_config.vh $(GATE_DAMAGED_RTL) &: rtl/*.v rtl/*.vh tests/gate_check/late_hold_gate.patch
	rm -rf $(GATE_DAMAGED_SRC)
	mkdir -p $(GATE_DAMAGED_SRC)
	cp -r rtl $(GATE_DAMAGED_SRC)/
	patch -s -p1 -d $(GATE_DAMAGED_SRC) < tests/gate_check/late_hold_gate.patch

gate-check: $(GATE_DIR)/design/Vcid_tb $(GATE_DIR)/reference/Vcid_tb
	$(PYTHON) tests/gate_check/gate_check.py --reference $(GATE_DIR)/reference/Vcid_tb \
	    --design $(GATE_DIR)/design/Vcid_tb --out $(GATE_DIR)/runs --jobs $(GATE_JOBS) \
	    --keep "$(GATE_KEEP)" $(addprefix --module ,$(GATE_MODULES)) $(GATE_RUNS)

# The same check at 40 lanes, where the lanes' gates and the pass timing differ, on the
# runs whose cases hold at that size
.PHONY: gate-check-lanes40
gate-check-lanes40:
	$(MAKE) gate-check LANES_OVERRIDE=40 GATE_RUNS="phases workload" GATE_DIR=$(BUILD)/gate_check_lanes40

# The same check on a design with a deliberately wrong gate: passes only when the traces differ.
gate-check-damaged: $(GATE_DIR)/damaged/Vcid_tb $(GATE_DIR)/reference/Vcid_tb
	$(PYTHON) tests/gate_check/gate_check.py --reference $(GATE_DIR)/reference/Vcid_tb \
	    --design $(GATE_DIR)/damaged/Vcid_tb --out $(GATE_DIR)/damaged/runs --jobs $(GATE_JOBS) \
	    --keep "$(GATE_KEEP)" $(addprefix --module ,$(GATE_MODULES)) --expect-difference $(GATE_DAMAGED_RUNS)
