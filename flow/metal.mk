# Metal-only change of the top. The plan wires spare cells of the base top's
# last database into the change (flow/metal/plan.py), the edits are applied,
# a scratch session routes the changed nets on M2 to M4 with every other wire
# held, and their wiring is spliced into the patched DEF. Cells, fill, the
# supply wiring, every other net and M5 to M7 then stay exactly as at the
# start. A round whose routing leaves violations is planned again without the
# spare cells on the nets that the violations name, at most four rounds.

METAL_BUILD ?= build/metal/vperm
METAL_START ?= $(TOP_ECO)
METAL_START_DEF ?= $(TOP_BUILD)/$(TOP_LAST_STAGE)/final.def
METAL_START_NETLIST ?= $(TOP_BUILD)/$(TOP_LAST_STAGE)/vperm.v
METAL_BOTTOM_LAYER ?= M2
METAL_TOP_LAYER ?= M4
METAL_ROUNDS ?= 4
METAL_SETUP := flow/lib/setup.tcl flow/vperm/setup.tcl tools/layout_hooks.tcl flow/metal/nets.tcl

METAL_PLAN := $(METAL_BUILD)/plan
# The placement of the change: "timing" moves the plan's first places by a
# wire and gate model timed from sign-off's parasitics of the base
# (flow/metal/timing_place.py); "greedy" keeps them, as release 1.2 did.
METAL_PLACEMENT ?= timing
# How the flags are read into read_hold[16]: "onehot" on the design's
# decoded address, or "tree", muxes on the address bits, as release 1.2 did.
METAL_READ ?= onehot
# Options of the timing-driven placement's model (flow/metal/plan.py):
# --tap-buffers lets it put spare buffers on tapped nets, --tap-slews gives
# it the tapped nets' slews on the base; the layout that ships has both.
METAL_MODEL_OPTIONS ?= --tap-buffers --tap-slews
# "yes": with the timing-driven placement, a later round repairs the earlier
# round's places rather than planning anew; not in the layout that ships.
METAL_REPAIR ?= no
# A file of spare cells, one a line, that the first round already leaves
# out, as a later round leaves out those named by an earlier round's
# violations: in the layout that ships, the spares of cluster 06 that no
# routing round could reach (flow/metal/avoid_start.txt); empty for none.
METAL_AVOID_START ?= flow/metal/avoid_start.txt
# The settings above are written to a file that make follows by content,
# so that a change of them reruns the change's plan and routing.
METAL_SETTINGS := $(METAL_BUILD)/settings.txt
METAL_SETTINGS_TEXT := placement=$(METAL_PLACEMENT) read=$(METAL_READ) model=$(METAL_MODEL_OPTIONS) \
	repair=$(METAL_REPAIR) avoid=$(METAL_AVOID_START) layers=$(METAL_BOTTOM_LAYER)-$(METAL_TOP_LAYER) rounds=$(METAL_ROUNDS)
METAL_TAPS := $(METAL_BUILD)/taps
METAL_TAP_TIMING := $(METAL_TAPS)/taps.timing
METAL_EDITS := $(METAL_PLAN)/edits.tcl
METAL_PATCH := $(METAL_BUILD)/patch/vperm.def
METAL_NETS := $(METAL_BUILD)/patch/changed.nets
METAL_ROUTE := $(METAL_BUILD)/route/vperm.def
METAL_FINAL := $(METAL_BUILD)/final/final.def

metal_layout = mkdir -p $(2) && $(4) METAL_DIR=$(abspath $(2)) THREADS=$(LAYOUT_THREADS) \
	SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
	$(PNR) $(1) > $(2)/$(3).log 2>&1

.PHONY: metal-plan metal-route metal-final metal-gds metal-views

metal-plan metal-route: $(METAL_ROUTE)

metal-final: $(METAL_FINAL) $(METAL_BUILD)/final/final.gds $(METAL_BUILD)/final/vperm.odb
metal-gds: $(METAL_BUILD)/final/final.gds

$(METAL_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo '$(METAL_SETTINGS_TEXT)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The base's timing at the nets that the change taps, on sign-off's
# parasitics of the base top's last database at SS.
$(METAL_TAP_TIMING): $(METAL_START) $(METAL_SETTINGS) $(TOP_HOLD_CHECK_PARASITICS)/SS.spef $(TOP_SLICE_LIBS) $(call content,$(TOP_SDC)) \
		$(call content,$(METAL_SETUP) flow/metal/plan.py flow/metal/taps.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	rm -rf $(METAL_TAPS)
	mkdir -p $(METAL_TAPS)
	python3 flow/metal/plan.py $(METAL_START_NETLIST) $(METAL_START_DEF) --taps $(METAL_TAPS)/taps.nets --read $(METAL_READ) \
		> $(METAL_TAPS)/taps_list.log 2>&1 || { tail -20 $(METAL_TAPS)/taps_list.log; exit 1; }
	$(call top_layout,flow/metal/taps.tcl,$(notdir $(METAL_TAPS)),TIMED_STAGE=$(TOP_LAST_STAGE) \
		PARASITICS=$(abspath $(TOP_HOLD_CHECK_PARASITICS)) TAP_NETS=$(abspath $(METAL_TAPS))/taps.nets \
		TAP_TIMING=$(abspath $@))

METAL_PLAN_TIMING := $(if $(filter timing,$(METAL_PLACEMENT)),--timing $(METAL_TAP_TIMING) $(METAL_MODEL_OPTIONS))

$(METAL_ROUTE) $(METAL_PATCH) $(METAL_NETS) $(METAL_EDITS) &: $(METAL_START) $(TOP_SLICE_LEF) $(METAL_SETTINGS) \
		$(if $(METAL_AVOID_START),$(call content,$(METAL_AVOID_START))) \
		$(if $(filter timing,$(METAL_PLACEMENT)),$(METAL_TAP_TIMING) $(call content,flow/metal/timing_place.py)) \
		$(call content,$(METAL_SETUP) flow/metal/plan.py flow/metal/avoid.py flow/metal/patch.tcl flow/metal/route.tcl)
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(if $(filter timing greedy,$(METAL_PLACEMENT)),,$(error METAL_PLACEMENT is $(METAL_PLACEMENT), not timing or greedy))
	rm -rf $(METAL_PLAN) $(dir $(METAL_PATCH)) $(dir $(METAL_ROUTE))
	mkdir -p $(METAL_PLAN)
	$(if $(METAL_AVOID_START),cp $(METAL_AVOID_START) $(METAL_PLAN)/avoid.txt,: > $(METAL_PLAN)/avoid.txt)
	for round in $$(seq 1 $(METAL_ROUNDS)); do \
		start=; \
		if [ -n "$(METAL_PLAN_TIMING)" ] && [ "$(METAL_REPAIR)" = yes ] && [ $$round -gt 1 ]; then \
			start="--start $(METAL_PLAN)/places_$$((round - 1)).txt"; fi; \
		python3 flow/metal/plan.py $(METAL_START_NETLIST) $(METAL_START_DEF) $(METAL_PLAN)/edits_$$round.tcl \
			$(METAL_PLAN)/plan_$$round.txt $(METAL_PLAN)/avoid.txt $(METAL_PLAN_TIMING) --read $(METAL_READ) \
			--places $(METAL_PLAN)/places_$$round.txt $$start > $(METAL_PLAN)/plan_$$round.log 2>&1 \
			|| { tail -20 $(METAL_PLAN)/plan_$$round.log; exit 1; }; \
		$(call metal_layout,flow/metal/patch.tcl,$(dir $(METAL_PATCH)),patch,START_DB=$(abspath $(METAL_START)) \
			EDITS=$(abspath $(METAL_PLAN))/edits_$$round.tcl) || { tail -20 $(dir $(METAL_PATCH))/patch.log; exit 1; }; \
		if $(call metal_layout,flow/metal/route.tcl,$(dir $(METAL_ROUTE)),route,PATCHED_DEF=$(abspath $(METAL_PATCH)) \
				CHANGED_NETS=$(abspath $(METAL_NETS)) ROUTE_THREADS=8); then \
			cp $(METAL_PLAN)/edits_$$round.tcl $(METAL_EDITS); \
			cp $(METAL_PLAN)/plan_$$round.txt $(METAL_PLAN)/plan.txt; \
			echo "metal change: round $$round routed"; exit 0; \
		fi; \
		tail -3 $(dir $(METAL_ROUTE))/route.log; \
		python3 flow/metal/avoid.py $(dir $(METAL_ROUTE))/drc.rpt $(METAL_PLAN)/edits_$$round.tcl \
			$(METAL_START_DEF) $(dir $(METAL_ROUTE))/route.log >> $(METAL_PLAN)/avoid.txt || exit 1; \
	done; \
	echo "metal change: no round of $(METAL_ROUNDS) routed"; exit 1

$(METAL_FINAL): $(METAL_PATCH) $(METAL_NETS) $(METAL_ROUTE) $(call content,flow/metal/splice.py flow/metal/def_text.py)
	mkdir -p $(@D)
	python3 flow/metal/splice.py --patched $(METAL_PATCH) --routed $(METAL_ROUTE) --nets $(METAL_NETS) \
		--out $@ --report $(@D)/nets.rpt

$(METAL_BUILD)/final/final.gds: $(METAL_FINAL) $(TOP_SLICE_GDS)
	$(stream_top_gds)

# the final DEF as the stage's database, for the views and the targets
$(METAL_BUILD)/final/vperm.odb: $(METAL_FINAL) $(TOP_SLICE_LEF) $(call content,$(METAL_SETUP) flow/metal/database.tcl)
	$(call metal_layout,flow/metal/database.tcl,$(@D),database,BUILD_DIR=$(abspath $(METAL_BUILD)) \
		FINAL_DEF=$(abspath $(METAL_FINAL))) || { tail -20 $(@D)/database.log; exit 1; }

# hand-off views of the metal change, as the base top's, from that database
metal-views: $(METAL_BUILD)/final/vperm.odb
	$(MAKE) TOP_BUILD=$(METAL_BUILD) TOP_VIEW_STAGE=final -o $(METAL_BUILD)/final/vperm.odb top-views
