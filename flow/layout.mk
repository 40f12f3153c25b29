# Layout stages of vperm_slice. PNR, the place-and-route launcher, comes
# from the tools' make file. Each stage saves its database under
# build/vperm_slice/STAGE/ and reruns when its inputs or an earlier stage change.

SLICE_BUILD := build/vperm_slice
SLICE_NETLIST := $(SLICE_BUILD)/synth/synth.v
SLICE_SDC := constraints/vperm_slice.sdc
SLICE_SETUP := flow/lib/setup.tcl flow/vperm_slice/setup.tcl
LAYOUT_THREADS ?= 4

SLICE_FLOORPLAN := $(SLICE_BUILD)/floorplan/vperm_slice.odb
SLICE_PLACE := $(SLICE_BUILD)/place/vperm_slice.odb
SLICE_CLOCK := $(SLICE_BUILD)/clock/vperm_slice.odb

slice_layout = mkdir -p $(@D) && \
	BUILD_DIR=$(abspath $(SLICE_BUILD)) NETLIST=$(abspath $(SLICE_NETLIST)) \
	SDC_FILE=$(abspath $(SLICE_SDC)) THREADS=$(LAYOUT_THREADS) \
	$(PNR) $(1) > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }

.PHONY: slice-floorplan slice-place slice-clock slice-check slice-picture

slice-floorplan: $(SLICE_FLOORPLAN)
slice-place: $(SLICE_PLACE)
slice-clock: $(SLICE_CLOCK)

$(SLICE_FLOORPLAN): $(SLICE_NETLIST) $(SLICE_SETUP) flow/vperm_slice/floorplan.tcl \
		flow/vperm_slice/power.tcl flow/scan/swap.tcl flow/scan/nets.tcl
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call slice_layout,flow/vperm_slice/floorplan.tcl,floorplan)

$(SLICE_PLACE): $(SLICE_FLOORPLAN) $(SLICE_SDC) $(SLICE_SETUP) flow/vperm_slice/place.tcl \
		flow/scan/stitch.tcl flow/scan/nets.tcl
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call slice_layout,flow/vperm_slice/place.tcl,place)

$(SLICE_CLOCK): $(SLICE_PLACE) $(SLICE_SDC) $(SLICE_SETUP) flow/vperm_slice/clock.tcl
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call slice_layout,flow/vperm_slice/clock.tcl,clock)

slice-check: $(SLICE_PLACE)
	python3 scripts/check_floorplan.py --build $(SLICE_BUILD) --netlist $(SLICE_NETLIST)

# The picture comes from the DEF, which openroad reads.
slice-picture: $(SLICE_PLACE)
	MACROS=fakeregfile_64x64 DEF=$(SLICE_BUILD)/place/vperm_slice.def \
	IMAGE=$(abspath $(SLICE_BUILD))/place/vperm_slice.png QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/lib/picture.tcl > $(SLICE_BUILD)/place/picture.log 2>&1
