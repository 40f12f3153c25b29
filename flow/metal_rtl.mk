# The base changed in metal (ID revision 0x02): the base RTL and testbench
# with the patches of eco/ applied to copies in the build folder, and the
# patched RTL synthesized for sign-off's equivalence check. The layout of
# the change is in flow/metal.mk.

METAL_DIR := $(BUILD_DIR)/metal
METAL_RTL := $(METAL_DIR)/rtl
METAL_SRC := $(METAL_DIR)/src
METAL_TOP_BUILD := $(METAL_DIR)/vperm

.PHONY: metal-src metal-rtl metal-synth metal-xcheck

metal-rtl: $(METAL_RTL)/applied
metal-src: $(METAL_SRC)/applied
metal-synth: $(METAL_TOP_BUILD)/synth/synth.v

$(METAL_RTL)/applied: $(call content,$(RTL_FILES) eco/metal_rtl.patch)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	patch -d $(@D) -p2 -s --no-backup-if-mismatch < eco/metal_rtl.patch
	touch $@

$(METAL_SRC)/applied: $(call content,$(FINAL_SOURCES) eco/metal_rtl.patch eco/metal_tb.patch)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in eco/metal_rtl.patch eco/metal_tb.patch; do \
		patch -d $(@D) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# the patched RTL, synthesized as the base's top is
$(METAL_TOP_BUILD)/synth/synth.v: $(METAL_RTL)/applied $(call content,constraints/vperm.sdc tools/synth.tcl)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_RTL_DIR=$(METAL_RTL) $(SYNTHESIZE) vperm $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

# four-state power-up and reset of the patched RTL
metal-xcheck: $(METAL_SRC)/applied
	$(MAKE) xcheck XCHECK_DIR=$(METAL_DIR)/xcheck XCHECK_RTL=$(METAL_SRC)/rtl

# own checks of the metal change, on its sign-off run: scan shift through
# every chain with the base's slices, flat timing in both modes, targets
METAL_SIGNOFF_OUT := $(BUILD_DIR)/signoff/vperm_metal

.PHONY: metal-scan-shift metal-flat-timing metal-targets

metal-scan-shift:
	$(MAKE) scan-shift CHECKS_DIR=$(METAL_DIR)/own-checks SCAN_TOP_NETLIST=$(METAL_SIGNOFF_OUT)/layout/final.v

metal-flat-timing:
	$(MAKE) flat-timing CHECKS_DIR=$(METAL_DIR)/own-checks \
		FLAT_TOP_NETLIST=$(METAL_SIGNOFF_OUT)/layout/final.v FLAT_TOP_PARASITICS=$(METAL_SIGNOFF_OUT)/parasitics

metal-targets:
	python3 scripts/check_targets.py --slice-build $(BUILD_DIR)/vperm_slice --top-build $(METAL_TOP_BUILD) --top-stage final \
		--slice-report $(BUILD_DIR)/signoff/vperm_slice/report.json --top-report $(METAL_SIGNOFF_OUT)/report.json
