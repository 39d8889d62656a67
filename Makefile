# Issue unit build
SHELL := /bin/bash
.DELETE_ON_ERROR:

SIGNOFF_CONFIG := signoff/issue_unit.toml
BUILD := build

.PHONY: all test bench signoff-bench signoff-early ci

all: bench

# Sign-off checks on the sources
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

# Everything CI runs
test: signoff-bench

-include flow/flow.mk

# Four-state reset simulation in Icarus, on the RTL, and shown to fail on a copy with a reset removed
.PHONY: xcheck xcheck-fault
xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck/rtl

xcheck-fault:
	! scripts/xcheck.sh $(BUILD)/xcheck/fault --patch tests/faults/output_path_no_reset.patch
