# Issue unit build
SHELL := /bin/bash
.DELETE_ON_ERROR:

SIGNOFF_CONFIG := signoff/issue_unit.toml
BUILD := build

.PHONY: all test signoff-bench signoff-function

all: test

# Sign-off checks on the sources
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff-function

# Everything CI runs, each step in turn
test:
	scripts/ci.sh signoff-function xcheck xcheck-fault proofs proofs-fault ci-place check-faults

-include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk

# Four-state reset simulation in Icarus, on the RTL, and shown to fail on a copy with a reset removed
.PHONY: xcheck xcheck-fault
xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck/rtl

xcheck-fault:
	! scripts/xcheck.sh $(BUILD)/xcheck/fault --patch tests/faults/output_path_no_reset.patch

# Proofs of the invariants behind the mutants that no test can catch, and each proof on a copy of
# the RTL that breaks its invariant, where it must find a counterexample (exit code 1, not 2)
.PHONY: proofs proofs-fault
proofs:
	scripts/proofs.sh $(BUILD)/proofs/rtl

proofs-fault:
	scripts/proofs.sh $(BUILD)/proofs/fault_ready --patch tests/faults/header_ready_kept.patch --task prove; test $$? -eq 1
	scripts/proofs.sh $(BUILD)/proofs/fault_port --patch tests/faults/port_data_not_held.patch --task prove_capture; test $$? -eq 1

# Scan shift simulation through every chain of a placed or routed database, and the same with one chain cut
SCAN_ODB ?= build/flow/3_place.odb
.PHONY: scan-shift scan-shift-fault
scan-shift:
	scripts/scan_shift.sh $(SCAN_ODB) $(BUILD)/scan/shift

scan-shift-fault:
	! scripts/scan_shift.sh $(SCAN_ODB) $(BUILD)/scan/cut --break
