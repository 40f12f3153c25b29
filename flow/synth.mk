# Synthesis of both levels, and the equivalence check of the slice.

BUILD_DIR ?= build
RTL_FILES = $(wildcard rtl/*.sv)

# Content stamps. Every stage names its sources through $(call content,FILES),
# a stamp for each file that is rewritten only when the file's content
# changes. A fresh checkout or a touched file then reruns no stage, and an
# edit reruns the stages that read the file.
STAMP_DIR := $(BUILD_DIR)/stamps
content = $(foreach file,$(1),$(STAMP_DIR)/$(subst /,__,$(file)).sha)

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(subst __,/,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# The synthesis rule's constraints follow its level, hence the second expansion.
.SECONDEXPANSION:

# slow corner views; SLVT only where a level needs it
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VTS ?= RVT LVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(wildcard $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz) \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The register file's view is in ns and pF, so it goes last: the first library
# sets the units.
export SYNTH_LIBS = $(strip $(SYNTH_CELL_LIBS)) $(KIT_LIB)/fakeregfile_64x64.lib
export EQUIV_LIBS = $(SYNTH_LIBS)
export SYNTH_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SYNTH_VTS),$(KIT_LEF)/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
  $(KIT_LEF)/fakeregfile_64x64.lef
export SYNTH_WIRE_RC = $(FLOW_HOME)/platforms/asap7/setRC.tcl
export SYNTH_THREADS ?= 4

# netlists
.PHONY: synth synth-slice synth-top equiv
synth: synth-slice synth-top
synth-slice: $(BUILD_DIR)/vperm_slice/synth/synth.v
synth-top: $(BUILD_DIR)/vperm/synth/synth.v

$(BUILD_DIR)/%/synth/synth.v: $$(call content,constraints/$$*.sdc tools/synth.tcl $(RTL_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTHESIZE) $* $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	cat $(@D)/counts.txt

# equivalence of the slice netlist with its RTL
equiv: $(BUILD_DIR)/vperm_slice/equiv/passed slice-equiv

$(BUILD_DIR)/vperm_slice/equiv/passed: $(BUILD_DIR)/vperm_slice/synth/synth.v $(call content,tools/equiv.sh)
	rm -f $@
	$(EQUIV) vperm_slice $(BUILD_DIR)/vperm_slice clk
	touch $@
