# Synthesis of the slice and the top into $(BUILD)/<level>/synth/

BUILD ?= build
RTL_SOURCES = $(wildcard rtl/*.v rtl/*.vh)
GRADE = constraints/grade.tcl

SLICE_SYNTH = $(BUILD)/cid_slice/synth
TOP_SYNTH = $(BUILD)/cid_top/synth

# The top takes the slice as a black box with the slice's slow timing view, which the slice's
# layout writes. Taken only where it happened to exist already, it made the top's netlist
# depend on the order in which make reached the two levels.
SLICE_VIEW = $(BUILD)/cid_slice/views/cid_slice_slow.lib

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/cid_slice.v
synth-top: $(TOP_SYNTH)/cid_top.v

$(SLICE_SYNTH)/cid_slice.v: $(RTL_SOURCES) constraints/cid_slice_func.sdc $(GRADE) tools/synth.tcl $(PART_FILE)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTHESIZE) -top cid_slice -sdc constraints/cid_slice_func.sdc -out $(@D) > $(@D)/synth.log 2>&1
	cp constraints/cid_slice_func.sdc $(@D)/cid_slice.sdc
	cp constraints/cid_slice_shift.sdc $(@D)/cid_slice_shift.sdc
	cp $(GRADE) $(@D)/

$(TOP_SYNTH)/cid_top.v: $(RTL_SOURCES) constraints/cid_top_func.sdc $(GRADE) tools/synth.tcl $(PART_FILE) $(SLICE_VIEW)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTHESIZE) -top cid_top -sdc constraints/cid_top_func.sdc -out $(@D) -blackbox cid_slice \
	    $(addprefix -macro ,$(SLICE_VIEW)) > $(@D)/synth.log 2>&1
	cp constraints/cid_top_func.sdc $(@D)/cid_top.sdc
	cp constraints/cid_top_shift.sdc $(@D)/cid_top_shift.sdc
	cp $(GRADE) $(@D)/
