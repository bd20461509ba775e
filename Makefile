# Carrier-ID detector: model checks, simulation, synthesis, layout and sign-off

BUILD ?= build
SIGNOFF ?= signoff
LEVELS = cid_slice cid_top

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

.PHONY: all test ci function early equiv-ci signoff pending-check acquisition

all: place

# the test command
test: ci

# Every landing: the checks that need only the sources, then the flow as far as it
# goes at every level, the early sign-off on each placed layout, the floorplan and
# scan targets, and equivalence of the last netlist. The gate check holds every
# port to a build with the clock gates open, and the sweep runs must fail on
# damaged lanes. The ECO of the top is built and its bench and proof run.
CI_STEPS = model-check cases-check gate-check gate-check-damaged gate-check-lanes40 bench-damaged function place layout_check final feed-check early equiv-ci scan-sim pending-check \
    $(if $(ECO_PATCH),eco eco-test equiv-eco)
ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

function:
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants,faults \
	        --out $(BUILD)/signoff/$$level.function -j $(THREADS) || exit 1; \
	done

early: place
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/place.def \
	        --out $(BUILD)/signoff/$$level.early -j $(THREADS) || exit 1; \
	done

equiv-ci: $(foreach level,$(LEVELS),$(BUILD)/$(level)/equiv/result.txt)

# Whole sign-off: every level built to GDS with its ECO stage, and the ECO of
# the top on the base; the command at each level (the slice first, since the
# tops' levels checks read its verdict, then both tops side by side), then the
# project's own checks on the base and on the ECO'd top. Each part runs even
# when one before it fails. SIGNOFF_FLAGS takes --record, or --release
# --record for a release.
SIGNOFF_FLAGS ?=
OWN_CHECKS = gate-check gate-check-damaged scan-sim clock-slew clock-trunks flat-timing xcheck final-layout-check feed-check \
    views-check views-check-damaged current-density current-density-damaged equiv-final acquisition
SIGNOFF_TOPS = cid_top $(if $(ECO_PATCH),cid_top_eco)
signoff_level = $(SIGNOFF) run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/$(1).signoff.log 2>&1
signoff: final $(if $(ECO_PATCH),eco)
	@failed=0; \
	$(call signoff_level,cid_slice); tail -3 $(BUILD)/cid_slice.signoff.log; \
	grep -q '^SIGNOFF PASS' $(BUILD)/cid_slice.signoff.log || failed=1; \
	$(foreach config,$(SIGNOFF_TOPS),$(call signoff_level,$(config)) &) wait; \
	for config in $(SIGNOFF_TOPS); do \
	    tail -3 $(BUILD)/$$config.signoff.log; \
	    grep -q '^SIGNOFF PASS' $(BUILD)/$$config.signoff.log || failed=1; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) || failed=1; \
	$(if $(ECO_PATCH),$(MAKE) -k eco-checks || failed=1;) \
	if [ $$failed -eq 0 ]; then echo "signoff: every level and own check passed"; \
	else echo "signoff: FAILED, see above"; fi; \
	test $$failed -eq 0

# Lock rate of the model's demodulator over the stated acquisition ranges
acquisition:
	$(PYTHON) tests/acquisition.py --jobs $(THREADS)

# negative slack that signoff/pending does not list fails
pending-check: place final
	tclsh flow/check_pending.tcl signoff/pending \
	    $(foreach level,$(LEVELS),$(level):place:$(BUILD)/$(level)/place_slack.txt \
	    $(level):final:$(BUILD)/$(level)/final/clock.txt \
	    $(level):drc:$(BUILD)/$(level)/eco_shift.log)
