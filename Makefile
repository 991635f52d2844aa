SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
LEVELS := eoc_partition eoc_top
export TMPDIR := /tmp

include flow/flow.mk
include formal/formal.mk
include scripts/checks.mk

SIGNOFF_CORES ?= 12
# --record renews runs/signoff.csv from the run (a release run from a clean
# checkout); without it the run is compared with that file.
SIGNOFF_FLAGS ?=

.PHONY: help test bench bench-gating bench-gating-fault lint signoff-function signoff-early signoff signoff-runs

help:
	@echo "make test        checks of every landing (the CI run)"
	@echo "make bench       the testbench on the RTL, every run, with Verilator"
	@echo "make bench-gating  the gated RTL in lockstep with release 1.0, resets and scan shift"
	@echo "make check-gates the gate list against the RTL, test enables on scan_enable"
	@echo "make formal      the SymbiYosys proofs"
	@echo "make place       both levels through placement"
	@echo "make signoff     every level to GDS, then signoff and the own scripts"

# RTL AND BENCH
RTL_FILES := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/top/*.sv))

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module eoc_top $(RTL_FILES) \
	  -y $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-bench/$$level; \
	done

# GATING BENCH
# The gated RTL in lockstep with the RTL of release 1.0 on shared inputs:
# traffic, register accesses, 4-cycle core and cfg resets, and a scan shift
# in which every gate must follow clk_core.
GATING_REFERENCE := tests/reference/release_1.0.patch
GATING_SEEDS ?= 1,2,3
GATING_JOBS ?= 4

# Release 1.0's RTL is kept as the patch that restores it from rtl/, so that
# the checks need no history of the repository. It must be written again
# whenever rtl/ changes.
reference-rtl:
	$(or $(PYTHON_EXE),python3) scripts/reference_rtl.py --commit 19817b4 --out $(GATING_REFERENCE)

bench-gating:
	$(or $(PYTHON_EXE),python3) scripts/gating_bench.py --reference $(GATING_REFERENCE) --seeds $(GATING_SEEDS) \
	  --jobs $(GATING_JOBS) --work $(BUILD)/gating_bench/pass

# The case drops the write term from the counters' gate enables and ties the
# read-data gate's test enable low.
bench-gating-fault:
	mkdir -p $(BUILD)/gating_bench
	if $(or $(PYTHON_EXE),python3) scripts/gating_bench.py --reference $(GATING_REFERENCE) --seeds 1 --jobs $(GATING_JOBS) \
	    --work $(BUILD)/gating_bench/fault \
	    --replace rtl/partition/eoc_partition_regs.sv=tests/cases/gating_bench_bad/eoc_partition_regs.sv \
	    > $(BUILD)/gating_bench/fault.log 2>&1; then \
	  echo "the gating bench passed a lost counter write and a gate closed in scan shift"; exit 1; \
	fi
	grep '^seed 1: .*ERROR read response differs from the release 1.0 RTL' $(BUILD)/gating_bench/fault.log | head -1
	grep -q '^seed 1: .*ERROR lockstep stopped at edge' $(BUILD)/gating_bench/fault.log
	grep -q '^seed 1: .*u_partition0.u_regs.u_rdata_gate.u_gate_check: gated clock does not follow clk in scan shift$$' \
	  $(BUILD)/gating_bench/fault.log
	grep '^seed 1: .*ERROR 172 of 176 gates followed clk_core in scan shift$$' $(BUILD)/gating_bench/fault.log

# SIGN-OFF GROUPS OF EVERY LANDING
signoff-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/signoff-ci/$$level; \
	done

# The top's early run takes the partition by its RTL ports, so it needs no
# routed partition.
signoff-early: early-inputs
	signoff run signoff/eoc_partition.toml --early $(PARTITION_PLACED_ODB) --out $(BUILD)/signoff-ci/eoc_partition.early
	signoff run signoff/eoc_top.toml --early $(TOP_EARLY_INPUT) -D partition_views=$(BUILD)/no-views \
	  --out $(BUILD)/signoff-ci/eoc_top.early

# Every target runs, so that one failure hides no other, and the count is
# of the targets that ran.
CI_TARGETS := signoff-function formal ci-flow signoff-early check-floorplan check-floorplan-fault check-floorplan-scan-fault \
  check-clock-fault check-pins-fault check-antenna-fault check-eco-log-fault \
  check-gates check-gates-fault check-gating-equiv check-gating-equiv-fault bench-gating bench-gating-fault \
  check-sdc-uncertainty check-sdc-uncertainty-fault

test:
	@passed=""; failed=""; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed="$$passed $$target"; else failed="$$failed $$target"; fi; \
	done; \
	echo "ci: $$(echo $$passed | wc -w) of $(words $(CI_TARGETS)) targets passed:$$passed"; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

# FULL SIGN-OFF
# Every level from the RTL to GDS and the hand-off views, the clock table
# and the pin and budget tables that the views include, the partition's
# whole run before the top's (the top's levels check reads it), then the
# project's own scripts and the worst paths of both runs. A failure of one
# step still lets the next run, so every verdict is seen; the target fails
# if any failed.
signoff:
	failed=""; \
	$(MAKE) --no-print-directory handoff-eoc_partition handoff-eoc_top || failed="$$failed flow"; \
	$(MAKE) --no-print-directory check-clock || failed="$$failed check-clock"; \
	$(MAKE) --no-print-directory handoff-tables || failed="$$failed handoff-tables"; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	for target in check-scan own-checks report-paths; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
