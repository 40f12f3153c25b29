# The final revision: the base RTL and testbench with the patches of eco/
# applied to copies in the build folder, both levels synthesized from the
# patched RTL and laid out in the floorplans of the base's own databases.

FINAL_DIR := $(BUILD_DIR)/final
FINAL_RTL := $(FINAL_DIR)/rtl
FINAL_SRC := $(FINAL_DIR)/src
FINAL_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
FINAL_SLICE_BUILD := $(FINAL_DIR)/vperm_slice
FINAL_TOP_BUILD := $(FINAL_DIR)/vperm

.PHONY: final-src final-rtl final-synth final-synth-slice final-synth-top final-slice final-top \
	final-top-views final-check final-tie-check signoff-final signoff-slice-final signoff-top-final final-xcheck final-scan-shift \
	final-flat-timing final-flat-arrival final-targets final-hold-groups final-west-leaves final-macro-clock final-boundary-hold

# patched sources
# Synthesis reads a copy with the RTL patch alone, so that a testbench edit
# reruns no layout. The bench's copy has the testbench patches too.
final-rtl: $(FINAL_RTL)/applied
final-src: $(FINAL_SRC)/applied

$(FINAL_RTL)/applied: $(call content,$(RTL_FILES) eco/rtl.patch)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	patch -d $(@D) -p2 -s --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(FINAL_SRC)/applied: $(call content,$(FINAL_SOURCES) eco/rtl.patch eco/tb.patch eco/final_lost_tb.patch)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in eco/rtl.patch eco/tb.patch eco/final_lost_tb.patch; do \
		patch -d $(@D) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# synthesis
final-synth: final-synth-slice final-synth-top
final-synth-slice: $(FINAL_SLICE_BUILD)/synth/synth.v
final-synth-top: $(FINAL_TOP_BUILD)/synth/synth.v

$(FINAL_DIR)/%/synth/synth.v: $(FINAL_RTL)/applied $$(call content,constraints/$$*.sdc tools/synth.tcl)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_RTL_DIR=$(FINAL_RTL) $(SYNTHESIZE) $* $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

# layout, by the base's stage rules on the final build folders
final-slice: $(FINAL_SLICE_BUILD)/synth/synth.v $(SLICE_FLOORPLAN)
	$(MAKE) SLICE_BUILD=$(FINAL_SLICE_BUILD) SLICE_NETLIST=$(FINAL_SLICE_BUILD)/synth/synth.v \
		SLICE_FLOORPLAN_SCRIPT=flow/vperm_slice/floorplan_final.tcl SLICE_BASE_FLOORPLAN=$(SLICE_FLOORPLAN) \
		slice-final slice-views

FINAL_TOP_MAKE = $(MAKE) TOP_BUILD=$(FINAL_TOP_BUILD) TOP_NETLIST=$(FINAL_TOP_BUILD)/synth/synth.v \
	TOP_SLICE_VIEWS=$(FINAL_SLICE_BUILD)/views TOP_SLICE_GDS=$(FINAL_SLICE_BUILD)/final/final.gds \
	TOP_FLOORPLAN_SCRIPT=flow/vperm/floorplan_final.tcl TOP_BASE_FLOORPLAN=$(TOP_FLOORPLAN) \
	TOP_SIGNOFF=signoff/vperm_final.toml TOP_ECO_PARASITICS=$(BUILD_DIR)/signoff/vperm_final.eco/parasitics \
	TOP_HOLD_PARASITICS=$(BUILD_DIR)/signoff/vperm_final.hold/parasitics \
	TOP_HOLD_CHECK_PARASITICS=$(BUILD_DIR)/signoff/vperm_final.hold_check/parasitics

final-top: $(FINAL_TOP_BUILD)/synth/synth.v $(TOP_FLOORPLAN) final-slice
	$(FINAL_TOP_MAKE) top-final top-eco

final-top-views: final-top
	$(FINAL_TOP_MAKE) top-views

# The final layouts keep the base's frame: outline, rows, tracks, pins,
# macros, taps and the supply wiring. Their spare clusters follow the rule
# anew, wherever they stand.
final-check:
	python3 scripts/check_frame.py $(SLICE_BUILD)/floorplan/vperm_slice.def $(FINAL_SLICE_BUILD)/final/vperm_slice.def
	python3 scripts/check_frame.py $(TOP_BUILD)/floorplan/vperm.def $(FINAL_TOP_BUILD)/final/final.def

final-tie-check:
	python3 scripts/check_ties.py $(FINAL_SLICE_BUILD)/final/vperm_slice.def $(FINAL_TOP_BUILD)/$(TOP_LAST_STAGE)/final.def

# sign-off of the final revision
signoff-final: signoff-slice-final signoff-top-final

signoff-slice-final: final-slice final-src
	$(call signoff_run,vperm_slice_final)

signoff-top-final: signoff-slice-final final-top
	$(call signoff_run,vperm_final)

# own checks of the final revision, on its sign-off runs and layouts
FINAL_SIGNOFF_OUT := $(BUILD_DIR)/signoff

final-xcheck: $(FINAL_SRC)/applied
	$(MAKE) xcheck XCHECK_DIR=$(FINAL_DIR)/xcheck XCHECK_RTL=$(FINAL_SRC)/rtl

final-scan-shift:
	$(MAKE) scan-shift CHECKS_DIR=$(FINAL_DIR)/own-checks \
		SCAN_SLICE_NETLIST=$(FINAL_SLICE_BUILD)/final/vperm_slice.v SCAN_TOP_NETLIST=$(FINAL_TOP_BUILD)/$(TOP_LAST_STAGE)/vperm.v

final-flat-timing:
	$(MAKE) flat-timing CHECKS_DIR=$(FINAL_DIR)/own-checks \
		FLAT_TOP_NETLIST=$(FINAL_SIGNOFF_OUT)/vperm_final/layout/final.v \
		FLAT_SLICE_NETLIST=$(FINAL_SIGNOFF_OUT)/vperm_slice_final/layout/final.v \
		FLAT_TOP_PARASITICS=$(FINAL_SIGNOFF_OUT)/vperm_final/parasitics \
		FLAT_SLICE_PARASITICS=$(FINAL_SIGNOFF_OUT)/vperm_slice_final/parasitics

final-hold-groups final-west-leaves final-macro-clock final-boundary-hold:
	$(MAKE) $(@:final-%=%) CHECKS_DIR=$(FINAL_DIR)/own-checks MEASURE_SLICE_BUILD=$(FINAL_SLICE_BUILD) \
		MEASURE_TOP_BUILD=$(FINAL_TOP_BUILD) MEASURE_SLICE_PARASITICS=$(FINAL_SIGNOFF_OUT)/vperm_slice_final/parasitics \
		BOUNDARY_TOP_PARASITICS=$(FINAL_SIGNOFF_OUT)/vperm_final/parasitics

final-flat-arrival:
	$(MAKE) flat-arrival CHECKS_DIR=$(FINAL_DIR)/own-checks \
		FLAT_TOP_NETLIST=$(FINAL_SIGNOFF_OUT)/vperm_final/layout/final.v \
		FLAT_SLICE_NETLIST=$(FINAL_SIGNOFF_OUT)/vperm_slice_final/layout/final.v \
		FLAT_TOP_PARASITICS=$(FINAL_SIGNOFF_OUT)/vperm_final/parasitics \
		FLAT_SLICE_PARASITICS=$(FINAL_SIGNOFF_OUT)/vperm_slice_final/parasitics

final-targets:
	python3 scripts/check_targets.py --utilization 0.55 \
		--slice-build $(FINAL_SLICE_BUILD) --top-build $(FINAL_TOP_BUILD) --top-stage $(TOP_LAST_STAGE) \
		--slice-synth $(FINAL_SLICE_BUILD)/synth/synth.v --slice-lef $(FINAL_SLICE_BUILD)/views/vperm_slice.lef \
		--slice-report $(FINAL_SIGNOFF_OUT)/vperm_slice_final/report.json \
		--top-report $(FINAL_SIGNOFF_OUT)/vperm_final/report.json
