# Checks of the project's own test cases, run from the repository root

XCHECK_DIR := $(BUILD_DIR)/xcheck
XCHECK_RTL := rtl
XCHECK_FILES := $(XCHECK_RTL)/vperm_pkg.sv $(filter-out $(XCHECK_RTL)/vperm_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
	$(wildcard tb/models/*.sv) tests/cases/reset_x_tb.sv

.PHONY: xcheck

# four-state power-up and reset of the whole unit
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	$(SIM) -f $(XCHECK_DIR)/files.f --top reset_x_tb --seed 1 > $(XCHECK_DIR)/sim.log 2>&1 || (tail -20 $(XCHECK_DIR)/sim.log; false)
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log
	tail -2 $(XCHECK_DIR)/sim.log

# the hold stage's check on a sound stage and on each fault it must catch
.PHONY: hold-stage-cases
hold-stage-cases:
	python3 tests/hold_stage_cases.py
