# Layout stages of vperm_slice. PNR, the place-and-route launcher, comes
# from the tools' make file. Each stage saves its database under
# build/vperm_slice/STAGE/ and reruns when its inputs or an earlier stage change.

SLICE_BUILD ?= build/vperm_slice
SLICE_NETLIST ?= $(SLICE_BUILD)/synth/synth.v
SLICE_SDC := constraints/vperm_slice.sdc
SLICE_SETUP := flow/lib/setup.tcl flow/lib/checks.tcl flow/vperm_slice/setup.tcl tools/layout_hooks.tcl
LAYOUT_THREADS ?= 4

SLICE_FLOORPLAN := $(SLICE_BUILD)/floorplan/vperm_slice.odb
# The final revision reads its floorplan from the base's database.
SLICE_FLOORPLAN_SCRIPT ?= flow/vperm_slice/floorplan.tcl
SLICE_BASE_FLOORPLAN ?=
SLICE_PLACE := $(SLICE_BUILD)/place/vperm_slice.odb
SLICE_CLOCK := $(SLICE_BUILD)/clock/vperm_slice.odb
SLICE_GROUTE := $(SLICE_BUILD)/groute/vperm_slice.odb
SLICE_ROUTE := $(SLICE_BUILD)/route/vperm_slice.odb
SLICE_FINAL := $(SLICE_BUILD)/final/vperm_slice.odb

slice_layout = mkdir -p $(@D) && $(3) \
	BUILD_DIR=$(abspath $(SLICE_BUILD)) NETLIST=$(abspath $(SLICE_NETLIST)) \
	SDC_FILE=$(abspath $(SLICE_SDC)) THREADS=$(LAYOUT_THREADS) \
	$(PNR) $(1) > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }

.PHONY: slice-floorplan slice-place slice-clock slice-groute slice-route slice-final slice-gds \
	slice-views slice-check slice-equiv slice-picture

slice-floorplan: $(SLICE_FLOORPLAN)
slice-place: $(SLICE_PLACE)
slice-clock: $(SLICE_CLOCK)
slice-groute: $(SLICE_GROUTE)
slice-route: $(SLICE_ROUTE)
slice-final: $(SLICE_FINAL) $(SLICE_BUILD)/final/final.gds
slice-gds: $(SLICE_BUILD)/final/final.gds

# The floorplan reads the netlist by content: a synthesis rerun that writes
# the same netlist, after an edit to RTL outside the slice, reruns no layout.
$(call content,$(SLICE_NETLIST)): $(SLICE_NETLIST)

$(SLICE_FLOORPLAN): $(call content,$(SLICE_NETLIST)) $(call content,$(SLICE_SETUP)) $(call content,$(SLICE_FLOORPLAN_SCRIPT)) \
		$(call content,flow/vperm_slice/power.tcl) $(call content,flow/scan/swap.tcl) $(call content,flow/scan/nets.tcl) \
		$(if $(SLICE_BASE_FLOORPLAN),$(SLICE_BASE_FLOORPLAN) $(call content,flow/lib/frame.tcl))
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call slice_layout,$(SLICE_FLOORPLAN_SCRIPT),floorplan,$(if $(SLICE_BASE_FLOORPLAN),BASE_FLOORPLAN=$(abspath $(SLICE_BASE_FLOORPLAN))))

$(SLICE_PLACE): $(SLICE_FLOORPLAN) $(call content,$(SLICE_SDC)) $(call content,$(SLICE_SETUP)) $(call content,flow/vperm_slice/place.tcl) $(call content,flow/lib/spares.tcl) \
		$(call content,flow/scan/stitch.tcl) $(call content,flow/scan/nets.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call slice_layout,flow/vperm_slice/place.tcl,place)

$(SLICE_CLOCK): $(SLICE_PLACE) $(call content,$(SLICE_SDC)) $(call content,$(SLICE_SETUP)) $(call content,flow/vperm_slice/clock.tcl) \
		$(call content,flow/scan/reorder.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call slice_layout,flow/vperm_slice/clock.tcl,clock)

$(SLICE_GROUTE): $(SLICE_CLOCK) $(call content,$(SLICE_SDC)) $(call content,$(SLICE_SETUP)) $(call content,flow/vperm_slice/groute.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call slice_layout,flow/vperm_slice/groute.tcl,groute)

# Detailed routing may take eight threads.
$(SLICE_ROUTE): $(SLICE_GROUTE) $(call content,$(SLICE_SDC)) $(call content,$(SLICE_SETUP)) $(call content,flow/vperm_slice/route.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call slice_layout,flow/vperm_slice/route.tcl,route,ROUTE_THREADS=8)

$(SLICE_FINAL): $(SLICE_ROUTE) $(call content,$(SLICE_SDC)) $(call content,$(SLICE_SETUP)) $(call content,flow/vperm_slice/final.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call slice_layout,flow/vperm_slice/final.tcl,final)

# GDS: the cells' layouts merged into the final DEF by KLayout. The register
# files have no layout, so their cells stay empty. The technology file gets
# a copy with absolute LEF paths, since KLayout reads them from the DEF's folder.
KIT_DIR = $(FLOW_HOME)/platforms/asap7
SLICE_GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeregfile_64x64.lef
SLICE_GDS_CELLS = $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/final/final.gds: $(SLICE_FINAL)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(SLICE_GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
		$(KIT_DIR)/KLayout/asap7.lyt > $(@D)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=vperm_slice \
		-rd in_def=$(@D)/final.def -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }

# Views for the top, each in a session of its own: the abstract, and one
# timing model for each corner with only that corner's libraries loaded.
SLICE_VIEW_STAGE ?= final
SLICE_VIEWS_DIR := $(SLICE_BUILD)/views
SLICE_CORNERS := slow:SS typical:TT fast:FF
SLICE_VIEWS := $(SLICE_VIEWS_DIR)/vperm_slice.lef \
	$(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS_DIR)/vperm_slice_$(firstword $(subst :, ,$(corner))).lib)

slice-views: $(SLICE_VIEWS) $(SLICE_VIEWS_DIR)/vperm_slice_slow.arrival

$(SLICE_VIEWS_DIR)/vperm_slice.lef: $(SLICE_BUILD)/$(SLICE_VIEW_STAGE)/vperm_slice.odb $(call content,$(SLICE_SETUP)) \
		$(call content,flow/vperm_slice/views.tcl)
	$(call slice_layout,flow/vperm_slice/views.tcl,lef,VIEW=lef VIEW_STAGE=$(SLICE_VIEW_STAGE))

$(SLICE_VIEWS_DIR)/vperm_slice_%.lib: $(SLICE_BUILD)/$(SLICE_VIEW_STAGE)/vperm_slice.odb $(call content,$(SLICE_SDC)) \
		$(call content,$(SLICE_SETUP)) $(call content,flow/vperm_slice/views.tcl)
	$(call slice_layout,flow/vperm_slice/views.tcl,$*,VIEW=$* VIEW_STAGE=$(SLICE_VIEW_STAGE) \
		CORNER=$(lastword $(subst :, ,$(filter $*:%,$(SLICE_CORNERS)))))

# The registers' mean clock arrival at SS, which the top's tree balances to.
$(SLICE_VIEWS_DIR)/vperm_slice_slow.arrival: $(SLICE_VIEWS_DIR)/vperm_slice_slow.lib $(call content,flow/vperm_slice/arrival.tcl)
	$(call slice_layout,flow/vperm_slice/arrival.tcl,arrival,VIEW_STAGE=$(SLICE_VIEW_STAGE) CORNER=SS)

slice-check: $(SLICE_PLACE)
	python3 scripts/check_floorplan.py --build $(SLICE_BUILD) --netlist $(SLICE_NETLIST)

# The picture comes from the DEF, which openroad reads.
slice-picture: $(SLICE_PLACE)
	MACROS=fakeregfile_64x64 DEF=$(SLICE_BUILD)/place/vperm_slice.def \
	IMAGE=$(abspath $(SLICE_BUILD))/place/vperm_slice.png QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/lib/picture.tcl > $(SLICE_BUILD)/place/picture.log 2>&1

# Equivalence of the placed, scan-stitched netlist with the RTL: scan_en held
# at 0, scan_out off both sides, taps without function. Repair may use SLVT,
# which synthesis leaves out.
SLICE_EQUIV_LIBS = $(strip $(SYNTH_CELL_LIBS) $(foreach group,INVBUF SIMPLE AO OA,\
  $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib.gz)) \
  $(KIT_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib) $(KIT_LIB)/fakeregfile_64x64.lib

slice-equiv: $(SLICE_BUILD)/equiv_place/passed

$(SLICE_BUILD)/equiv_place/passed: $(SLICE_PLACE) $(call content,tools/equiv.sh)
	rm -f $@
	EQUIV_NETLIST=place/vperm_slice.v EQUIV_OUT=equiv_place EQUIV_CONSTANTS=scan_en=0 \
	EQUIV_REMOVE_PORTS=scan_out EQUIV_IGNORED_CELLS=TAPCELL_ASAP7_75t_R \
	EQUIV_LIBS="$(SLICE_EQUIV_LIBS)" $(EQUIV) vperm_slice $(SLICE_BUILD) clk
	touch $@
