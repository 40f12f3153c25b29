# Belitung-VPERM: build, check and sign-off targets

SHELL := /bin/bash
BUILD_DIR := build
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include flow/top.mk
include tests/tests.mk
include scripts/checks.mk

.PHONY: all ci model signoff signoff-slice signoff-top bench-slice bench-top early-slice early-top names

all: slice-place synth-top

# checks run on every landing
ci: names xcheck bench-slice bench-top slice-place slice-check equiv early-slice early-top

names:
	sh tools/check_names.sh

bench-slice:
	signoff run signoff/vperm_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_DIR)/signoff/ci/vperm_slice

bench-top:
	signoff run signoff/vperm.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD_DIR)/signoff/ci/vperm

early-slice: slice-place
	signoff run signoff/vperm_slice.toml --early $(SLICE_BUILD)/place/vperm_slice.def -j 4 --out $(BUILD_DIR)/signoff/ci/vperm_slice.early

early-top: synth-top
	signoff run signoff/vperm.toml --early $(BUILD_DIR)/vperm/synth/synth.v -j 4 --out $(BUILD_DIR)/signoff/ci/vperm.early

# protocol models, outside CI
model:
	$(MAKE) -C model model

# whole sign-off of both levels, slice first
signoff: signoff-slice signoff-top

signoff-slice:
	signoff run signoff/vperm_slice.toml -j 8

signoff-top: signoff-slice
	signoff run signoff/vperm.toml -j 8
