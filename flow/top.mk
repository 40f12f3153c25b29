# Layout stages of vperm. PNR, the place-and-route launcher, comes from the
# tools' make file. Each stage saves its database under build/vperm/STAGE/ and
# reruns when its inputs, the slice's views or an earlier stage change.

TOP_BUILD ?= build/vperm
TOP_NETLIST ?= build/vperm/synth/synth.v
TOP_SDC := constraints/vperm.sdc
TOP_SETUP := flow/lib/setup.tcl flow/vperm/setup.tcl
TOP_SLICE_VIEWS ?= build/vperm_slice/views
TOP_SLICE_LEF := $(TOP_SLICE_VIEWS)/vperm_slice.lef
TOP_SLICE_LIB := $(TOP_SLICE_VIEWS)/vperm_slice_slow.lib
LAYOUT_THREADS ?= 4

TOP_FLOORPLAN := $(TOP_BUILD)/floorplan/vperm.odb
TOP_PLACE := $(TOP_BUILD)/place/vperm.odb

top_layout = mkdir -p $(@D) && \
	BUILD_DIR=$(abspath $(TOP_BUILD)) NETLIST=$(abspath $(TOP_NETLIST)) \
	SDC_FILE=$(abspath $(TOP_SDC)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) THREADS=$(LAYOUT_THREADS) \
	$(PNR) $(1) > $(@D)/$(2).log 2>&1 || { tail -30 $(@D)/$(2).log; exit 1; }

.PHONY: top-floorplan top-place top-check top-picture

top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE)

$(TOP_FLOORPLAN): $(TOP_NETLIST) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SETUP) flow/vperm/floorplan.tcl \
		flow/vperm/power.tcl flow/scan/swap.tcl flow/scan/nets.tcl
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call top_layout,flow/vperm/floorplan.tcl,floorplan)

$(TOP_PLACE): $(TOP_FLOORPLAN) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SETUP) flow/vperm/place.tcl \
		flow/vperm/stitch.tcl flow/scan/nets.tcl
	$(if $(PNR),,$(error PNR is not set: include the tools' make file))
	$(call top_layout,flow/vperm/place.tcl,place)

top-check: $(TOP_PLACE)
	python3 scripts/check_top_floorplan.py --build $(TOP_BUILD) --slice-lef $(TOP_SLICE_LEF)

# The picture comes from the DEF, which openroad reads.
top-picture: $(TOP_PLACE)
	DEF=$(TOP_BUILD)/place/vperm.def IMAGE=$(abspath $(TOP_BUILD))/place/vperm.png \
	SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) QT_QPA_PLATFORM=offscreen \
	openroad -exit flow/vperm/picture.tcl > $(TOP_BUILD)/place/picture.log 2>&1
