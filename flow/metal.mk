# Metal-only ECO of the top. The edits change connections of existing cells
# on the top's last database, a scratch session routes the changed nets on
# M2 to M4 with every other wire held, and their wiring is spliced into the
# patched DEF. Cells, fill, the supply wiring, every other net and M5 to M7
# then stay exactly as at the start.

METAL_BUILD ?= build/metal/vperm
METAL_START ?= $(TOP_ECO)
METAL_START_DEF ?= $(TOP_BUILD)/eco/final.def
METAL_EDITS ?= $(METAL_BUILD)/edits.tcl
METAL_BOTTOM_LAYER ?= M2
METAL_TOP_LAYER ?= M4
METAL_SETUP := flow/lib/setup.tcl flow/vperm/setup.tcl tools/layout_hooks.tcl flow/metal/nets.tcl

METAL_PATCH := $(METAL_BUILD)/patch/vperm.def
METAL_NETS := $(METAL_BUILD)/patch/changed.nets
METAL_ROUTE := $(METAL_BUILD)/route/vperm.def
METAL_FINAL := $(METAL_BUILD)/final/final.def

metal_layout = mkdir -p $(@D) && $(3) METAL_DIR=$(abspath $(@D)) THREADS=$(LAYOUT_THREADS) \
	SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
	$(PNR) $(1) > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }

.PHONY: metal-patch metal-route metal-final metal-gds metal-check

metal-patch: $(METAL_PATCH)
metal-route: $(METAL_ROUTE)
metal-final: $(METAL_FINAL) $(METAL_BUILD)/final/final.gds
metal-gds: $(METAL_BUILD)/final/final.gds

$(METAL_PATCH) $(METAL_NETS) &: $(METAL_START) $(METAL_EDITS) $(call content,$(METAL_SETUP) flow/metal/patch.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call metal_layout,flow/metal/patch.tcl,patch,START_DB=$(abspath $(METAL_START)) EDITS=$(abspath $(METAL_EDITS)))

$(METAL_ROUTE): $(METAL_PATCH) $(METAL_NETS) $(TOP_SLICE_LEF) $(call content,$(METAL_SETUP) flow/metal/route.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call metal_layout,flow/metal/route.tcl,route,PATCHED_DEF=$(abspath $(METAL_PATCH)) \
		CHANGED_NETS=$(abspath $(METAL_NETS)) ROUTE_THREADS=8)

$(METAL_FINAL): $(METAL_PATCH) $(METAL_NETS) $(METAL_ROUTE) $(call content,flow/metal/splice.py flow/metal/def_text.py)
	mkdir -p $(@D)
	python3 flow/metal/splice.py --patched $(METAL_PATCH) --routed $(METAL_ROUTE) --nets $(METAL_NETS) \
		--out $@ --report $(@D)/nets.rpt

$(METAL_BUILD)/final/final.gds: $(METAL_FINAL) $(TOP_SLICE_GDS)
	$(stream_top_gds)

# Only the changed nets may differ from the start, and only at or below the
# top routing layer.
metal-check: $(METAL_FINAL)
	python3 scripts/check_metal_eco.py --start $(METAL_START_DEF) --final $(METAL_FINAL) --nets $(METAL_NETS) \
		--lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --top-layer $(METAL_TOP_LAYER)
