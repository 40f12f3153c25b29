# The project's own sign-off checks, run from the repository root after the
# layouts and the sign-off runs of both levels

CHECKS_DIR := $(BUILD_DIR)/own-checks
SIGNOFF_OUT := $(BUILD_DIR)/signoff
FLAT_TIMING ?= tools/flat_timing.sh
FLAT_ARRIVAL ?= tools/flat_arrival.sh

latest_netlist = $(firstword $(wildcard $(foreach stage,hold eco final route place,$(BUILD_DIR)/$(1)/$(stage)/$(1).v)))
SCAN_SLICE_NETLIST ?= $(call latest_netlist,vperm_slice)
SCAN_TOP_NETLIST ?= $(call latest_netlist,vperm)

.PHONY: scan-shift flat-timing flat-arrival targets

# scan shift through every chain, the slice alone and the top with its slices
scan-shift:
	python3 scripts/scan_shift.py --top vperm_slice --netlist $(or $(SCAN_SLICE_NETLIST),build/vperm_slice/final/vperm_slice.v) \
		--out $(CHECKS_DIR)/scan_slice --sim "$(SIM)"
	python3 scripts/scan_shift.py --top vperm --netlist $(or $(SCAN_TOP_NETLIST),build/vperm/final/vperm.v) \
		--netlist $(or $(SCAN_SLICE_NETLIST),build/vperm_slice/final/vperm_slice.v) \
		--out $(CHECKS_DIR)/scan_top --sim "$(SIM)"

# flat timing from the sign-off runs' netlists and parasitics, both modes,
# one run at a time with the top-level sign-off runs, for memory
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/vperm/layout/final.v
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/vperm_slice/layout/final.v
FLAT_TOP_PARASITICS ?= $(SIGNOFF_OUT)/vperm/parasitics
FLAT_SLICE_PARASITICS ?= $(SIGNOFF_OUT)/vperm_slice/parasitics

flat-timing:
	mkdir -p $(CHECKS_DIR)
	failed=0; for mode in func shift; do \
		MODE=$$mode OUT_DIR=$(abspath $(CHECKS_DIR))/flat THREADS=4 \
		TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) \
		TOP_SPEF_SLOW=$(abspath $(FLAT_TOP_PARASITICS))/SS.spef TOP_SPEF_FAST=$(abspath $(FLAT_TOP_PARASITICS))/FF.spef \
		SLICE_SPEF_SLOW=$(abspath $(FLAT_SLICE_PARASITICS))/SS.spef SLICE_SPEF_FAST=$(abspath $(FLAT_SLICE_PARASITICS))/FF.spef \
		flock $(SIGNOFF_TOP_LOCK) $(FLAT_TIMING) > $(CHECKS_DIR)/flat_$$mode.log 2>&1; \
		status=$$?; sed -n '/^check /,/^drivers without/p' $(CHECKS_DIR)/flat_$$mode.log; grep '^FLAT' $(CHECKS_DIR)/flat_$$mode.log || tail -5 $(CHECKS_DIR)/flat_$$mode.log; \
		[ $$status -eq 0 ] || failed=1; \
	done; [ $$failed -eq 0 ]

# mean clock arrival by register group, flat, with and without port drivers
# (not a check; it informs the tree's balance)
flat-arrival:
	mkdir -p $(CHECKS_DIR)
	for drivers in 1 0; do \
		MODE=func PORT_DRIVERS=$$drivers OUT_DIR=$(abspath $(CHECKS_DIR))/flat THREADS=4 \
		TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) \
		TOP_SPEF_SLOW=$(abspath $(FLAT_TOP_PARASITICS))/SS.spef TOP_SPEF_FAST=$(abspath $(FLAT_TOP_PARASITICS))/FF.spef \
		SLICE_SPEF_SLOW=$(abspath $(FLAT_SLICE_PARASITICS))/SS.spef SLICE_SPEF_FAST=$(abspath $(FLAT_SLICE_PARASITICS))/FF.spef \
		$(FLAT_ARRIVAL) > $(CHECKS_DIR)/flat_arrival_$$drivers.log 2>&1 || { tail -5 $(CHECKS_DIR)/flat_arrival_$$drivers.log; exit 1; }; \
		echo "port drivers: $$drivers"; grep '^ARRIVAL' $(CHECKS_DIR)/flat_arrival_$$drivers.log || exit 1; \
	done

# the spare clusters' ties and the top's revision ties in the routed layouts
.PHONY: tie-check
tie-check:
	python3 scripts/check_ties.py $(SLICE_BUILD)/final/vperm_slice.def $(TOP_BUILD)/$(TOP_LAST_STAGE)/final.def

# targets that the sign-off command does not measure
targets:
	python3 scripts/check_targets.py --slice-build $(BUILD_DIR)/vperm_slice --top-build $(BUILD_DIR)/vperm --top-stage $(TOP_LAST_STAGE) \
		--slice-report $(SIGNOFF_OUT)/vperm_slice/report.json --top-report $(SIGNOFF_OUT)/vperm/report.json

# Cells put in for hold by path group, the west port registers' clock
# leaves and the register files' clock against the registers' (not checks;
# they measure where the hold padding goes). Each reads the latest layout
# database of its level in the build folder.
MEASURE_DIR ?= $(CHECKS_DIR)/measure
MEASURE_SLICE_BUILD ?= $(BUILD_DIR)/vperm_slice
MEASURE_TOP_BUILD ?= $(BUILD_DIR)/vperm
MEASURE_SLICE_PARASITICS ?= $(SIGNOFF_OUT)/vperm_slice/parasitics

.PHONY: hold-groups west-leaves macro-clock

hold-groups:
	mkdir -p $(MEASURE_DIR)
	BUILD_DIR=$(abspath $(MEASURE_SLICE_BUILD)) LEVEL=vperm_slice STAGE=final OUT=$(abspath $(MEASURE_DIR))/hold_slice \
		THREADS=4 $(PNR) scripts/hold_groups.tcl > $(MEASURE_DIR)/hold_slice.log 2>&1 || { tail -5 $(MEASURE_DIR)/hold_slice.log; exit 1; }
	BUILD_DIR=$(abspath $(MEASURE_TOP_BUILD)) SLICE_VIEWS=$(abspath $(MEASURE_SLICE_BUILD))/views LEVEL=vperm STAGE=$(TOP_LAST_STAGE) \
		OUT=$(abspath $(MEASURE_DIR))/hold_top THREADS=4 $(PNR) scripts/hold_groups.tcl > $(MEASURE_DIR)/hold_top.log 2>&1 \
		|| { tail -5 $(MEASURE_DIR)/hold_top.log; exit 1; }
	cat $(MEASURE_DIR)/hold_slice/groups.txt $(MEASURE_DIR)/hold_top/groups.txt

west-leaves:
	mkdir -p $(MEASURE_DIR)
	BUILD_DIR=$(abspath $(MEASURE_TOP_BUILD)) SLICE_VIEWS=$(abspath $(MEASURE_SLICE_BUILD))/views STAGE=$(TOP_LAST_STAGE) \
		OUT=$(abspath $(MEASURE_DIR))/west_leaves.txt $(PNR) scripts/west_leaves.tcl > $(MEASURE_DIR)/west_leaves.log 2>&1 \
		|| { tail -5 $(MEASURE_DIR)/west_leaves.log; exit 1; }
	tail -n 1 $(MEASURE_DIR)/west_leaves.txt

macro-clock:
	mkdir -p $(MEASURE_DIR)
	for corner in FF SS; do \
		BUILD_DIR=$(abspath $(MEASURE_SLICE_BUILD)) CORNER=$$corner STAGE=final \
		SPEF=$(abspath $(MEASURE_SLICE_PARASITICS))/$$corner.spef $(PNR) scripts/macro_clock.tcl \
		> $(MEASURE_DIR)/macro_clock_$$corner.log 2>&1 || { tail -5 $(MEASURE_DIR)/macro_clock_$$corner.log; exit 1; }; \
		grep '^MACRO_CLOCK' $(MEASURE_DIR)/macro_clock_$$corner.log || exit 1; \
	done

# The top's hold at the slices' input pins at FF (not a check).
BOUNDARY_TOP_PARASITICS ?= $(SIGNOFF_OUT)/vperm/parasitics
.PHONY: boundary-hold
boundary-hold:
	mkdir -p $(MEASURE_DIR)
	BUILD_DIR=$(abspath $(MEASURE_TOP_BUILD)) SLICE_VIEWS=$(abspath $(MEASURE_SLICE_BUILD))/views STAGE=$(TOP_LAST_STAGE) \
		SPEF=$(abspath $(BOUNDARY_TOP_PARASITICS))/FF.spef $(PNR) scripts/boundary_hold.tcl \
		> $(MEASURE_DIR)/boundary_hold.log 2>&1 || { tail -5 $(MEASURE_DIR)/boundary_hold.log; exit 1; }
	grep '^BOUNDARY' $(MEASURE_DIR)/boundary_hold.log
