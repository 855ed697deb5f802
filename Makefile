# Die compare engine: simulation, model, flow and sign-off
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := tb/dce_tb.sv
MODELS := tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_R.sv
TESTS := workload config edges spread brightness idle offsets bubbles backpressure reset lagging long
VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Irtl -Itb --top-module dce_tb -j $(THREADS)

.PHONY: help sim sim-lanes3 model model-test vectors-check ci signoff signoff-early lock

help:
	@echo "make ci           what CI runs: sign-off lock, design and bench, the bench at LANES = 3, the"
	@echo "                  model's tests, the flow through global placement, the early sign-off and"
	@echo "                  the floorplan check"
	@echo "make sim          the testbench's runs in Verilator (LANES = 4)"
	@echo "make sim-lanes3   the same runs at LANES = 3, outside sign-off (CI runs it)"
	@echo "make model-test   the reference model's own tests"
	@echo "make flow-final   the flow to the final database and GDS"
	@echo "make signoff      the flow to GDS, both sign-off runs (closed and recovered), the own checks and the hand-off views"

# Simulation of our own, outside sign-off
$(BUILD)/sim/lanes%/obj/Vdce_tb: $(RTL_FILES) $(BENCH_FILES) $(MODELS)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) +define+DCE_LANES=$* --Mdir $(@D) $(MODELS) $(RTL_FILES) $(BENCH_FILES) >$(BUILD)/sim/lanes$*/build.log 2>&1 \
		|| { tail -30 $(BUILD)/sim/lanes$*/build.log; exit 1; }

define run_bench
	@pass=0; fail=0; \
	for test in $(TESTS); do \
		$(1) +test=$$test +period_ns=0.889 >$(2)/$$test.log 2>&1; \
		if [ "$$(grep -v "^- " $(2)/$$test.log | tail -n 1)" = "BENCH PASS" ]; then pass=$$((pass+1)); echo "pass  $$test  $$(grep '^FIGURE' $(2)/$$test.log | tr '\n' ' ')"; \
		else fail=$$((fail+1)); echo "FAIL  $$test  (see $(2)/$$test.log)"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]
endef

sim: $(BUILD)/sim/lanes4/obj/Vdce_tb
	$(call run_bench,$<,$(BUILD)/sim/lanes4)

sim-lanes3: $(BUILD)/sim/lanes3/obj/Vdce_tb
	$(call run_bench,$<,$(BUILD)/sim/lanes3)

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

vectors-check:
	$(PYTHON) model/gen_vectors.py --check

# Sign-off
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-early: $(BUILD)/flow/global_place/dce.odb
	$(SIGNOFF) run signoff/dce.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/dce-early

lock:
	$(SIGNOFF) lock

# Whole sign-off: the flow to GDS, then the command on the closed database
# (signoff/dce.toml) in both modes at every corner beside the project's own
# checks on it and the leakage recovery ECO with its threshold-voltage
# targets and the hand-off views with their check; once the first sign-off
# run has ended, the command on the recovered database (signoff/dce_vt.toml).
# Two sign-off runs side by side need more than the machine's 47 GiB at this
# size: the routing check's session takes about 10 GiB beside each run's own
# 9 to 15 GiB, and in a trial one such session was killed for memory. Every
# branch runs to its end, and the target fails if any step failed. The
# command exits 0 on SIGNOFF OPEN, while pending items remain. Each sign-off
# run takes SIGNOFF_SPLIT_CORES, the own checks two threads and the recovery
# ECO VT_THREADS, within the machine's 15 cores.
OWN_CHECKS := flow-check-final flow-vt-mix scan-shift four-state latency-count
SIGNOFF_SPLIT_CORES ?= 6

.PHONY: own-checks flow-check-final recovery-checks signoff-vt
signoff: flow-final
	@mkdir -p $(BUILD)/logs
	@status=0; \
	$(SIGNOFF) run signoff/dce.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_SPLIT_CORES) --out $(BUILD)/signoff/dce \
		>$(BUILD)/logs/signoff.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory own-checks THREADS=2 >$(BUILD)/logs/own-checks.log 2>&1 & own_pid=$$!; \
	$(MAKE) --no-print-directory recovery-checks >$(BUILD)/logs/recovery.log 2>&1 || status=1; \
	wait $$signoff_pid || status=1; \
	$(MAKE) --no-print-directory signoff-vt >$(BUILD)/logs/signoff-vt.log 2>&1 || status=1; \
	wait $$own_pid || status=1; \
	echo "=== own checks on the closed database"; \
	grep -E '^(pass|FAIL|PASS|[0-9]+ passed)' $(BUILD)/logs/own-checks.log; \
	echo "=== recovery ECO, its targets and the hand-off views"; \
	grep -E '^(pass|FAIL|[0-9]+ passed)' $(BUILD)/logs/recovery.log; \
	echo "=== signoff/dce.toml"; tail -n 30 $(BUILD)/logs/signoff.log; \
	echo "=== signoff/dce_vt.toml"; tail -n 30 $(BUILD)/logs/signoff-vt.log; \
	exit $$status

# The recovered database's branch of the whole sign-off, without its
# sign-off run
RECOVERY_STEPS := flow-vt-targets handoff handoff-check
recovery-checks: flow-vt-recovery
	@status=0; \
	pass=0; fail=0; \
	for step in $(RECOVERY_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); echo "pass  $$step"; \
		else fail=$$((fail+1)); status=1; echo "FAIL  $$step"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	exit $$status

# The command on the recovered database
signoff-vt: flow-vt-recovery
	$(SIGNOFF) run signoff/dce_vt.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_SPLIT_CORES) --out $(BUILD)/signoff/dce_vt

own-checks:
	@pass=0; fail=0; \
	for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory $$check FOUR_STATE_NETLIST=$(BUILD)/flow/final/dce.v; then pass=$$((pass+1)); echo "pass  $$check"; \
		else fail=$$((fail+1)); echo "FAIL  $$check"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]

flow-check-final: $(BUILD)/flow/final/dce.gds
	$(MAKE) --no-print-directory flow-check-floorplan FLOW_PLACED=$(BUILD)/flow/final/dce.odb

# What CI runs on every landing. The sign-off command builds and mutates the
# design at its default of four lanes only, so CI also runs the bench at
# three, where the moment units split a group between two patches.
CI_STEPS := signoff-function sim-lanes3 model-test vectors-check flow-ci signoff-early

.PHONY: signoff-function $(CI_STEPS)
signoff-function:
	$(SIGNOFF) run signoff/dce.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/dce-function

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); echo "pass  $$step"; \
		else fail=$$((fail+1)); echo "FAIL  $$step"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]

include flow/Makefile.inc
include flow/vt.mk
include handoff.mk
include scripts/checks.mk
include scripts/clock.mk
include scripts/power.mk
include tests/proofs/Makefile
