# Shumen-ULE build

SHELL       := /bin/bash
DESIGN      := shumen_ule
CONFIG      := signoff/$(DESIGN).toml
BUILD       := build
THREADS     ?= 8
RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SIM_MODELS  := tb/models/kit_cells.sv tb/models/fakeram.sv

.PHONY: all lint bench bench-misses model check ci-flow early signoff views clean help

all: check

help:
	@echo "make lint      Verilator lint of the RTL"
	@echo "make bench     every bench run on the RTL (signoff design,bench)"
	@echo "make bench-misses  the bench runs that fail on the frozen RTL, each listed in signoff/pending"
	@echo "make model     Murphi models of the link protocol and the replay pipeline"
	@echo "make check     the CI test: lock, design, bench, mutants, flow to global placement, early sign-off, floorplan check"
	@echo "make signoff   every level from a clean checkout to GDS, then signoff and the project's own scripts,"
	@echo "               for release 1.1 and then for the ECO of release 1.3"
	@echo "make eco       the ECO of release 1.3 on release 1.1's routed database (eco/eco.mk): the functional"
	@echo "               change of release 1.2 and the shift clock balance"
	@echo "make views     hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC"

# lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-UNUSEDSIGNAL -Irtl --top-module $(DESIGN) $(SIM_MODELS) $(RTL_FILES)

# bench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# the CI test
check:
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/ci_check.sh

# Bench runs that fail on the frozen RTL, each a listed miss in signoff/pending. The target fails
# while any of them fails.
BENCH_MISSES = test=bad_same_cycle
MISSES_OUT   = $(BUILD)/bench_misses

bench-misses:
	@mkdir -p $(MISSES_OUT)
	verilator --binary --build-jobs 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Itb -Imodel -Irtl --top-module shumen_ule_tb --Mdir $(MISSES_OUT)/obj \
	  -o bench $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(MISSES_OUT)/build.log 2>&1 || { tail -20 $(MISSES_OUT)/build.log; exit 1; }
	@failed=0; for run in $(BENCH_MISSES); do \
	  $(MISSES_OUT)/obj/bench +$$run +period_ns=0.8333 > $(MISSES_OUT)/$$run.log 2>&1; \
	  if [ "$$(tail -1 $(MISSES_OUT)/$$run.log)" = "BENCH PASS" ]; then echo "bench-misses: $$run passes"; \
	  else grep -E "ERROR|FAIL" $(MISSES_OUT)/$$run.log | head -5; echo "bench-misses: $$run FAILS, a listed miss"; failed=1; fi; \
	done; exit $$failed

# protocol models
model:
	bash murphi/run_models.sh $(BUILD)/murphi

-include flow/flow.mk
-include scripts/checks.mk
-include eco/eco.mk

# Sign-off of the routed block, then the project's own checks on it and on their bad inputs, then
# the same for the ECO of release 1.3 on that block (eco/eco.mk). SIGNOFF OPEN, with every miss in
# signoff/pending, lets the own checks run; FAIL stops here. Release 1.1's scan_clk misses its
# insertion and skew limits in shift, a listed miss there (CLOCK_TREE_MISSES, scripts/checks.mk).
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, and --release applies the release bars.
SIGNOFF_OUT   = $(BUILD)/signoff/$(DESIGN)
SIGNOFF_FLAGS ?=

# The ECO's database and views are built beside release 1.1's sign-off, whose database they start
# from, and the ECO's sign-off follows once both are done.
signoff: gds views
	$(MAKE) --no-print-directory eco-gds eco-views > $(BUILD)/eco_build.log 2>&1 & eco_build=$$!; \
	  signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff.log; \
	  status=$${PIPESTATUS[0]}; grep -qE "^SIGNOFF (PASS|OPEN)" $(BUILD)/signoff.log || status=1; \
	  [ $$status -ne 0 ] || $(MAKE) -k --no-print-directory own-checks own-checks-bad CHECKS_OUT=$(BUILD)/checks_signoff \
	    CLOCK_TREE_MISSES=shift || status=1; \
	  wait $$eco_build || { tail -20 $(BUILD)/eco_build.log; echo "signoff: the ECO's build failed"; status=1; }; \
	  grep -E "^SIGNOFF" $(BUILD)/signoff.log; exit $$status
	$(MAKE) --no-print-directory eco-signoff

clean:
	rm -rf $(BUILD)/*
