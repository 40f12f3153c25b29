# Layout stages of vperm. PNR, the place-and-route launcher, comes from the
# tools' make file. Each stage saves its database under build/vperm/STAGE/ and
# reruns when its inputs, the slice's views or an earlier stage change.
# The slice's rules remake its views and GDS when they are out of date, so a
# top run beside the slice's own flow names them with make -o.

TOP_BUILD ?= build/vperm
TOP_NETLIST ?= build/vperm/synth/synth.v
TOP_SDC := constraints/vperm.sdc
TOP_TOOL_SETTINGS := tools/vperm_layout.tcl
TOP_SETUP := flow/lib/setup.tcl flow/vperm/setup.tcl $(TOP_TOOL_SETTINGS)
TOP_SLICE_VIEWS ?= build/vperm_slice/views
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/vperm_slice.lef
TOP_SLICE_LIB := $(TOP_SLICE_VIEWS)/vperm_slice_slow.lib
LAYOUT_THREADS ?= 4

TOP_SLICE_LIBS := $(foreach corner,slow fast,$(TOP_SLICE_VIEWS)/vperm_slice_$(corner).lib)
# sign-off's extraction for the ECO and hold stages reads the slice's views at all three corners
TOP_SLICE_SIGNOFF_LIBS := $(TOP_SLICE_LIBS) $(TOP_SLICE_VIEWS)/vperm_slice_typical.lib
TOP_SLICE_GDS ?= build/vperm_slice/final/final.gds

TOP_FLOORPLAN := $(TOP_BUILD)/floorplan/vperm.odb
TOP_FLOORPLAN_SCRIPT ?= flow/vperm/floorplan.tcl
TOP_BASE_FLOORPLAN ?=
TOP_PLACE := $(TOP_BUILD)/place/vperm.odb
TOP_CLOCK := $(TOP_BUILD)/clock/vperm.odb
TOP_GROUTE := $(TOP_BUILD)/groute/vperm.odb
TOP_ROUTE := $(TOP_BUILD)/route/vperm.odb
TOP_FINAL := $(TOP_BUILD)/final/vperm.odb

top_layout = mkdir -p $(@D) && $(3) \
	BUILD_DIR=$(abspath $(TOP_BUILD)) NETLIST=$(abspath $(TOP_NETLIST)) \
	SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) THREADS=$(LAYOUT_THREADS) \
	TOOL_SETTINGS=$(abspath $(TOP_TOOL_SETTINGS)) \
	$(PNR) $(1) > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }

.PHONY: top-floorplan top-place top-clock top-groute top-route top-final top-gds top-eco top-check top-picture

top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE)
top-clock: $(TOP_CLOCK)
top-groute: $(TOP_GROUTE)
top-route: $(TOP_ROUTE)
top-final: $(TOP_FINAL) $(TOP_BUILD)/final/final.gds
top-gds: $(TOP_BUILD)/final/final.gds

$(TOP_FLOORPLAN): $(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(call content,$(TOP_SETUP)) $(call content,$(TOP_FLOORPLAN_SCRIPT)) \
		$(call content,flow/vperm/power.tcl) $(call content,flow/scan/swap.tcl) $(call content,flow/scan/nets.tcl) \
		$(if $(TOP_BASE_FLOORPLAN),$(TOP_BASE_FLOORPLAN) $(call content,flow/lib/frame.tcl))
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call top_layout,$(TOP_FLOORPLAN_SCRIPT),floorplan,$(if $(TOP_BASE_FLOORPLAN),BASE_FLOORPLAN=$(abspath $(TOP_BASE_FLOORPLAN))))

$(TOP_PLACE): $(TOP_FLOORPLAN) $(call content,$(TOP_SDC)) $(TOP_SLICE_LIB) $(call content,$(TOP_SETUP)) $(call content,flow/vperm/place.tcl) $(call content,flow/lib/spares.tcl) \
		$(call content,flow/vperm/stitch.tcl) $(call content,flow/scan/nets.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call top_layout,flow/vperm/place.tcl,place)

$(TOP_CLOCK): $(TOP_PLACE) $(call content,$(TOP_SDC)) $(TOP_SLICE_LIBS) $(TOP_SLICE_VIEWS)/vperm_slice_slow.arrival \
		$(call content,$(TOP_SETUP)) $(call content,flow/vperm/clock.tcl) $(call content,flow/scan/reorder.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call top_layout,flow/vperm/clock.tcl,clock)

$(TOP_GROUTE): $(TOP_CLOCK) $(call content,$(TOP_SDC)) $(TOP_SLICE_LIBS) $(call content,$(TOP_SETUP)) $(call content,flow/vperm/groute.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call top_layout,flow/vperm/groute.tcl,groute)

# Detailed routing may take eight threads.
$(TOP_ROUTE): $(TOP_GROUTE) $(call content,$(TOP_SDC)) $(TOP_SLICE_LIBS) $(call content,$(TOP_SETUP)) $(call content,flow/vperm/route.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call top_layout,flow/vperm/route.tcl,route,ROUTE_THREADS=8)

$(TOP_FINAL): $(TOP_ROUTE) $(call content,$(TOP_SDC)) $(TOP_SLICE_LIBS) $(call content,$(TOP_SETUP)) $(call content,flow/vperm/final.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call top_layout,flow/vperm/final.tcl,final)

# The ECO repairs setup and slew on the final database, timed with the
# parasitics that sign-off extracted from final/final.def before it
# (signoff run signoff/vperm.toml --only parasitics --out build/signoff/vperm.eco).
# Sign-off reads the final folder, so the last stage's DEF and GDS then
# replace the final ones there. The final stage's DEF stays as
# final/vperm.def.
TOP_ECO_PARASITICS ?= build/signoff/vperm.eco/parasitics
TOP_SIGNOFF ?= signoff/vperm.toml
TOP_TIMING_ECO := $(TOP_BUILD)/eco/vperm.odb

$(TOP_ECO_PARASITICS)/SS.spef $(TOP_ECO_PARASITICS)/FF.spef &: $(TOP_FINAL) $(TOP_SLICE_SIGNOFF_LIBS)
	signoff run $(TOP_SIGNOFF) --only parasitics -j 8 --out $(TOP_ECO_PARASITICS:/parasitics=)

$(TOP_TIMING_ECO): $(TOP_FINAL) $(TOP_ECO_PARASITICS)/SS.spef $(TOP_ECO_PARASITICS)/FF.spef $(call content,$(TOP_SDC)) $(TOP_SLICE_LIBS) \
		$(call content,$(TOP_SETUP)) $(call content,flow/vperm/eco.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call top_layout,flow/vperm/eco.tcl,eco,ROUTE_THREADS=8 PARASITICS=$(abspath $(TOP_ECO_PARASITICS)))

# The hold stage repairs what the ECO's two-corner session leaves under the
# margin at FF alone, on sign-off's parasitics of the ECO's DEF, and is
# judged on sign-off's parasitics of its own DEF: no new setup, slew, load
# or fanout violation at SS, no hold miss at FF, and every endpoint that it
# repaired at the margin there. Each extraction first copies its DEF to
# final/final.def, which sign-off reads.
# TOP_ECO is the top's last database, which hand-off, the metal change and
# the own checks read.
TOP_HOLD_PARASITICS ?= build/signoff/vperm.hold/parasitics
TOP_HOLD_CHECK_PARASITICS ?= build/signoff/vperm.hold_check/parasitics
TOP_LAST_STAGE := hold
TOP_HOLD := $(TOP_BUILD)/hold/vperm.odb
TOP_ECO := $(TOP_HOLD)
TOP_HOLD_SCRIPTS := flow/vperm/hold.tcl flow/vperm/hold_timing.tcl flow/lib/checks.tcl tools/layout_hooks.tcl

top-eco: $(TOP_BUILD)/hold/check.txt $(TOP_BUILD)/hold/final.gds
	cp $(TOP_BUILD)/hold/final.def $(TOP_BUILD)/final/final.def
	cp $(TOP_BUILD)/hold/final.gds $(TOP_BUILD)/final/final.gds

$(TOP_HOLD_PARASITICS)/SS.spef $(TOP_HOLD_PARASITICS)/FF.spef &: $(TOP_TIMING_ECO) $(TOP_SLICE_SIGNOFF_LIBS)
	cp $(TOP_BUILD)/eco/final.def $(TOP_BUILD)/final/final.def
	signoff run $(TOP_SIGNOFF) --only parasitics -j 8 --out $(TOP_HOLD_PARASITICS:/parasitics=)

$(TOP_HOLD): $(TOP_TIMING_ECO) $(TOP_HOLD_PARASITICS)/SS.spef $(TOP_HOLD_PARASITICS)/FF.spef $(call content,$(TOP_SDC)) \
		$(TOP_SLICE_LIBS) $(call content,$(TOP_SETUP)) $(call content,$(TOP_HOLD_SCRIPTS))
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call top_layout,flow/vperm/hold_timing.tcl,before_SS,CORNER=SS TIMED_STAGE=eco LABEL=before \
		PARASITICS=$(abspath $(TOP_HOLD_PARASITICS)))
	$(call top_layout,flow/vperm/hold.tcl,hold,CORNER=FF ROUTE_THREADS=8 PARASITICS=$(abspath $(TOP_HOLD_PARASITICS)))

$(TOP_HOLD_CHECK_PARASITICS)/SS.spef $(TOP_HOLD_CHECK_PARASITICS)/FF.spef &: $(TOP_HOLD)
	cp $(TOP_BUILD)/hold/final.def $(TOP_BUILD)/final/final.def
	signoff run $(TOP_SIGNOFF) --only parasitics -j 8 --out $(TOP_HOLD_CHECK_PARASITICS:/parasitics=)

$(TOP_BUILD)/hold/check.txt: $(TOP_HOLD) $(TOP_HOLD_CHECK_PARASITICS)/SS.spef $(TOP_HOLD_CHECK_PARASITICS)/FF.spef \
		$(call content,scripts/check_hold_stage.py)
	$(foreach corner,SS FF,$(call top_layout,flow/vperm/hold_timing.tcl,after_$(corner),CORNER=$(corner) \
		TIMED_STAGE=hold LABEL=after PARASITICS=$(abspath $(TOP_HOLD_CHECK_PARASITICS)));)
	python3 scripts/check_hold_stage.py $(@D) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# GDS: the cells' layouts and the slice's own GDS merged into a stage's DEF
# by KLayout, with the technology file and cell lists of the slice's flow.
# The metal change's stage streams its DEF the same way.
define stream_top_gds
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(SLICE_GDS_LEFS) $(abspath $(TOP_SLICE_LEF)),<lef-files>$(lef)</lef-files>)|' \
		$(KIT_DIR)/KLayout/asap7.lyt > $(@D)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz -rd design_name=vperm \
		-rd in_def=$(@D)/final.def -rd in_files="$(SLICE_GDS_CELLS) $(abspath $(TOP_SLICE_GDS))" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; rm -f $@; exit 1; }
endef

$(TOP_BUILD)/%/final.gds: $(TOP_BUILD)/%/vperm.odb $(TOP_SLICE_GDS)
	$(stream_top_gds)

top-check: $(TOP_PLACE)
	python3 scripts/check_top_floorplan.py --build $(TOP_BUILD) --slice-lef $(TOP_SLICE_LEF)

# The picture comes from the DEF, which openroad reads.
top-picture: $(TOP_PLACE)
	DEF=$(TOP_BUILD)/place/vperm.def IMAGE=$(abspath $(TOP_BUILD))/place/vperm.png \
	SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/vperm/picture.tcl > $(TOP_BUILD)/place/picture.log 2>&1

# Hand-off views of the top, each in a session of its own: the abstract with
# the netlist and the functional constraints, and for each corner a timing
# model and the parasitics, all from the last database.
TOP_VIEW_STAGE ?= $(TOP_LAST_STAGE)
TOP_VIEWS_DIR := $(TOP_BUILD)/views
TOP_VIEWS := $(TOP_VIEWS_DIR)/vperm.lef \
	$(foreach corner,$(SLICE_CORNERS),$(TOP_VIEWS_DIR)/vperm_$(firstword $(subst :, ,$(corner))).lib)

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_VIEWS_DIR)/vperm.lef: $(TOP_BUILD)/$(TOP_VIEW_STAGE)/vperm.odb $(call content,$(TOP_SDC)) $(call content,$(TOP_SETUP)) $(call content,flow/vperm/views.tcl)
	$(call top_layout,flow/vperm/views.tcl,lef,VIEW=lef VIEW_STAGE=$(TOP_VIEW_STAGE))

$(TOP_VIEWS_DIR)/vperm_%.lib: $(TOP_BUILD)/$(TOP_VIEW_STAGE)/vperm.odb $(call content,$(TOP_SDC)) $(call content,$(TOP_SETUP)) \
		$(TOP_SLICE_VIEWS)/vperm_slice_%.lib $(call content,flow/vperm/views.tcl)
	$(call top_layout,flow/vperm/views.tcl,$*,VIEW=$* VIEW_STAGE=$(TOP_VIEW_STAGE) \
		CORNER=$(lastword $(subst :, ,$(filter $*:%,$(SLICE_CORNERS)))))
