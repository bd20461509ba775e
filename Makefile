# Carrier-ID detector: model checks, simulation, synthesis, layout and sign-off

# The part: l23, the 23-lane part of release 2.0, or l8, the 8-lane derivative. Both build
# from one source tree, each in a build folder of its own, and a part's sign-off
# configurations carry its suffix.
PART ?= l23
PART_FILE = flow/parts/$(PART).mk
include $(PART_FILE)

BUILD ?= build
SIGNOFF ?= signoff
LEVELS = cid_slice cid_top
CONFIG_cid_slice = cid_slice$(PART_SUFFIX)
CONFIG_cid_top = cid_top$(PART_SUFFIX)

# Core clock of the benches and the unit benches, the 140 MHz grade of release 2.0
CLK_PERIOD_NS = 7.14

# A change to a frozen release goes in as a patch to a copy of the sources, and
# ECO_PATCH names it (integration notes, sections Metal-only ECO and Functional
# ECO). Release 2.0 carries release 1.3's change in its sources, so none is set.
ECO_PATCH ?=

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include flow/views.mk
include tests/tests.mk
include flow/checks.mk
ifneq ($(ECO_PATCH),)
include flow/eco.mk
endif

.PHONY: all test ci ci-part function early equiv-ci signoff signoff-part pending-check acquisition lanes-check lanes-check-damaged

all: place

# the test command
test: ci

# Every landing: the checks that need only the sources, then the flow as far as it
# goes at every level, the early sign-off on each placed layout, the floorplan and
# scan targets, and equivalence of the last netlist. The gate check holds every
# port to a build with the clock gates open, the sweep runs must fail on
# damaged lanes, and the read_reset run on reads that rst_n meets and that end
# without pslverr. The ECO of the top is built and its bench and proof run. The
# checks of the sources alone, the unit benches and the damaged copies run with
# the 23-lane part.
CI_STEPS_l23 = model-check cases-check unit gate-check-damaged gate-check-lanes40 bench-damaged bench-damaged-read
CI_STEPS = $(CI_STEPS_$(PART)) gate-check function place layout_check final feed-check early equiv-ci scan-sim pending-check \
    $(if $(ECO_PATCH),eco eco-test equiv-eco)
ci-part: $(CI_STEPS)
	@echo "ci $(PART): $(words $(CI_STEPS)) passed, 0 failed"

# Both parts side by side, each in its own build folder, then the check that
# each top names the slice views of its own part. A part's log is printed whole
# once it ends, and a part that fails counts as one failed step.
CI_PARTS = l23 l8
BUILD_l23 = $(BUILD)
BUILD_l8 = $(BUILD)/l8
ci:
	@mkdir -p $(BUILD)
	@pids=""; \
	$(foreach part,$(CI_PARTS),$(MAKE) --no-print-directory ci-part PART=$(part) BUILD=$(BUILD_$(part)) \
	    > $(BUILD)/ci_$(part).log 2>&1 & pids="$$pids $$!";) \
	failed=0; passed=0; \
	for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	for part in $(CI_PARTS); do \
	    cat $(BUILD)/ci_$$part.log; \
	    steps=$$(sed -n "s/^ci $$part: \([0-9]*\) passed, 0 failed$$/\1/p" $(BUILD)/ci_$$part.log); \
	    passed=$$((passed + $${steps:-0})); \
	done; \
	if $(MAKE) --no-print-directory lanes-check lanes-check-damaged; then passed=$$((passed + 2)); \
	else failed=$$((failed + 1)); fi; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

function:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(CONFIG_$(level)).toml --only lock,design,bench,coverage,mutants,faults \
	    --out $(BUILD)/signoff/$(level).function -j $(THREADS) &&) true

early: place
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(CONFIG_$(level)).toml --early $(BUILD)/$(level)/place.def \
	    --out $(BUILD)/signoff/$(level).early -j $(THREADS) &&) true

equiv-ci: $(foreach level,$(LEVELS),$(BUILD)/$(level)/equiv/result.txt)

# Whole sign-off of one part: every level built to GDS with its ECO stage, and
# the ECO of the top on the base; the command at each level (the slice first,
# since the tops' levels checks read its verdict, then both tops side by side),
# then the project's own checks on the base and on the ECO'd top. Each step
# runs even when one before it fails. SIGNOFF_FLAGS takes --record, or
# --release --record for a release. make signoff runs both parts in turn, one
# sign-off at a time, and then the check that each top names its own part's
# slice views. The checks of the sources alone run with the 23-lane part.
SIGNOFF_FLAGS ?=
OWN_CHECKS_l23 = gate-check-damaged acquisition
OWN_CHECKS = $(OWN_CHECKS_$(PART)) gate-check scan-sim clock-slew clock-trunks flat-timing xcheck final-layout-check feed-check \
    views-check views-check-damaged current-density current-density-damaged equiv-final
SIGNOFF_TOPS = $(CONFIG_cid_top) $(if $(ECO_PATCH),cid_top_eco)
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/$(1).signoff.log 2>&1
signoff-part: final $(if $(ECO_PATCH),eco)
	@failed=0; \
	$(call signoff_level,$(CONFIG_cid_slice)); tail -3 $(BUILD)/$(CONFIG_cid_slice).signoff.log; \
	grep -q '^SIGNOFF PASS' $(BUILD)/$(CONFIG_cid_slice).signoff.log || failed=1; \
	$(foreach config,$(SIGNOFF_TOPS),$(call signoff_level,$(config)) &) wait; \
	for config in $(SIGNOFF_TOPS); do \
	    tail -3 $(BUILD)/$$config.signoff.log; \
	    grep -q '^SIGNOFF PASS' $(BUILD)/$$config.signoff.log || failed=1; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) || failed=1; \
	$(if $(ECO_PATCH),$(MAKE) -k eco-checks || failed=1;) \
	if [ $$failed -eq 0 ]; then echo "signoff $(PART): every level and own check passed"; \
	else echo "signoff $(PART): FAILED, see above"; fi; \
	test $$failed -eq 0

signoff:
	@failed=0; \
	$(foreach part,$(CI_PARTS),$(MAKE) --no-print-directory signoff-part PART=$(part) BUILD=$(BUILD_$(part)) || failed=1;) \
	$(MAKE) --no-print-directory lanes-check lanes-check-damaged || failed=1; \
	if [ $$failed -eq 0 ]; then echo "signoff: every level and own check passed"; \
	else echo "signoff: FAILED, see above"; fi; \
	test $$failed -eq 0

# Each top's configuration names the slice views of its own part's build, and
# the damaged run must fail with the two parts' slice views swapped in copies
# of the configurations, and with the 23-lane LEF and slow view copied over
# the derivative's in a copy of its slice folder.
LANES_CHECK = $(BUILD)/lanes_check
LANES_TOPS = signoff/cid_top.toml signoff/cid_top_l8.toml
lanes-check:
	$(PYTHON) flow/check_slice_views.py check $(LANES_TOPS)

lanes-check-damaged:
	mkdir -p $(LANES_CHECK)
	sed 's|"build/cid_slice/|"build/l8/cid_slice/|g' signoff/cid_top.toml > $(LANES_CHECK)/cid_top.toml
	sed 's|"build/l8/cid_slice/|"build/cid_slice/|g' signoff/cid_top_l8.toml > $(LANES_CHECK)/cid_top_l8.toml
	! cmp -s signoff/cid_top.toml $(LANES_CHECK)/cid_top.toml
	! cmp -s signoff/cid_top_l8.toml $(LANES_CHECK)/cid_top_l8.toml
	for config in cid_top cid_top_l8; do \
	    if $(PYTHON) flow/check_slice_views.py check $(LANES_CHECK)/$$config.toml > $(LANES_CHECK)/$$config.txt 2>&1; then \
	        cat $(LANES_CHECK)/$$config.txt; echo "lanes-check-damaged: swapped views passed for $$config"; exit 1; \
	    fi; \
	    grep -m 1 'lanes, and .* records a slice of' $(LANES_CHECK)/$$config.txt || exit 1; \
	done
	rm -rf $(LANES_CHECK)/mixed
	mkdir -p $(LANES_CHECK)/mixed/views $(LANES_CHECK)/mixed/final
	cp $(BUILD_l8)/cid_slice/views/manifest.txt $(BUILD_l8)/cid_slice/views/cid_slice_*.lib \
	    $(BUILD_l8)/cid_slice/views/cid_slice.gds $(LANES_CHECK)/mixed/views/
	cp $(BUILD_l8)/cid_slice/final/cid_slice.def $(BUILD_l8)/cid_slice/final/cid_slice.gds $(LANES_CHECK)/mixed/final/
	cp $(BUILD_l23)/cid_slice/views/cid_slice.lef $(BUILD_l23)/cid_slice/views/cid_slice_slow.lib $(LANES_CHECK)/mixed/views/
	sed 's|"build/l8/cid_slice/|"$(LANES_CHECK)/mixed/|g' signoff/cid_top_l8.toml > $(LANES_CHECK)/cid_top_l8_mixed.toml
	if $(PYTHON) flow/check_slice_views.py check $(LANES_CHECK)/cid_top_l8_mixed.toml > $(LANES_CHECK)/mixed.txt 2>&1; then \
	    cat $(LANES_CHECK)/mixed.txt; echo "lanes-check-damaged: the 23-lane LEF and slow view passed in the derivative's folder"; exit 1; \
	fi
	grep 'and the 8-lane slice is' $(LANES_CHECK)/mixed.txt
	grep 'cid_slice_slow.lib differs from the view recorded' $(LANES_CHECK)/mixed.txt
	@echo "lanes-check-damaged: both tops fail with the other part's slice views, and the derivative with two of them copied into its folder"

# Lock rate of the model's demodulator over the stated acquisition ranges
acquisition:
	$(PYTHON) tests/acquisition.py --jobs $(THREADS)

# negative slack that signoff/pending does not list fails
pending-check: place final
	tclsh flow/check_pending.tcl signoff/pending \
	    $(foreach level,$(LEVELS),$(CONFIG_$(level)):place:$(BUILD)/$(level)/place_slack.txt \
	    $(CONFIG_$(level)):final:$(BUILD)/$(level)/final/clock.txt \
	    $(CONFIG_$(level)):drc:$(BUILD)/$(level)/eco_shift.log)
