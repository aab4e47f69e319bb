# The project's own checks, beside signoff

CHECKS_OUT        ?= $(BUILD)/checks
CHECKS_WORK       ?= $(BUILD)/shumen_ule
CHECKS_RESULTS    ?= $(CHECKS_WORK)/results/asap7/shumen_ule/base
CHECKS_FLOOR_ODB  ?= $(CHECKS_RESULTS)/2_floorplan.odb
CHECKS_PLACED_ODB ?= $(CHECKS_WORK)/placed.odb
# The chains as last stitched: again after the clock tree, else at placement
CHECKS_LOGS       ?= $(CHECKS_WORK)/logs/asap7/shumen_ule/base
CHECKS_STITCH_LOG ?= $(firstword $(shell grep -l "^scan: chain" $(CHECKS_LOGS)/4_1_cts.log 2>/dev/null) $(CHECKS_LOGS)/3_3_place_gp.log)
CHECKS_TIMEOUT    ?= 3600
CHECKS_THREADS    ?= $(THREADS)

# The latest database: final, routed, globally routed, clock tree, else placed. The databases
# are not prerequisites, so that a check never starts the flow; a missing one fails the check.
CHECKS_ODB ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb $(CHECKS_RESULTS)/5_route.odb \
                $(CHECKS_RESULTS)/5_1_grt.odb $(CHECKS_RESULTS)/4_cts.odb) $(CHECKS_PLACED_ODB))

CHECKS_LIBS ?= $(SLOW_LIBS)
CHECKS_SDC  ?= $(FUNC_SDC)

CHECKS_OPENROAD = timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_PYTHON   = timeout $(CHECKS_TIMEOUT) openroad -python -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_TIMING   = SLOW_LIBS="$(CHECKS_LIBS)" MODE_SDC="$(CHECKS_SDC)"

.PHONY: own-checks own-checks-bad gray-skew gray-skew-bad clock-tree clock-tree-bad slvt-share slvt-share-bad \
        utilization-l utilization-l-bad scan-shift scan-shift-bad x-check x-check-bad

# Run a check on its bad input, and pass only if the check fails with exit 1 and prints the
# line that names the planted fault
define expect_failure
	@status=0; $(2) > $(3) 2>&1 || status=$$?; cat $(3); \
	if [ $$status -ne 1 ] || ! grep -qE '$(4)' $(3); then \
	  echo "$(1): the check did not fail as it must on its bad input (exit $$status)"; exit 1; fi; \
	echo "$(1): the check failed on its bad input, as it must"
endef

own-checks: gray-skew clock-tree slvt-share utilization-l scan-shift x-check

own-checks-bad: gray-skew-bad clock-tree-bad slvt-share-bad utilization-l-bad scan-shift-bad x-check-bad

# Gray pointer buses
gray-skew:
	@mkdir -p $(CHECKS_OUT)/gray-skew
	$(CHECKS_TIMING) CHECK_ODB=$(CHECKS_ODB) CHECK_OUT=$(CHECKS_OUT)/gray-skew $(CHECKS_OPENROAD) scripts/gray_skew.tcl

gray-skew-bad:
	@mkdir -p $(CHECKS_OUT)/gray-skew-bad
	PLACED_ODB=$(CHECKS_PLACED_ODB) BAD_ODB=$(CHECKS_OUT)/gray-skew-bad/bad.odb $(CHECKS_OPENROAD) tests/cases/gray_skew_bad.tcl
	$(call expect_failure,gray-skew-bad,$(CHECKS_TIMING) CHECK_ODB=$(CHECKS_OUT)/gray-skew-bad/bad.odb \
	  CHECK_OUT=$(CHECKS_OUT)/gray-skew-bad $(CHECKS_OPENROAD) scripts/gray_skew.tcl,$(CHECKS_OUT)/gray-skew-bad/check.log,^lane2_write .* FAIL$$)

# Clock insertion and skew. The check must refuse the placed database, which has no tree, and
# fail a tree database in which one lane 0 leaf is delayed.
CHECKS_TREE_ODB ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb $(CHECKS_RESULTS)/5_route.odb \
                     $(CHECKS_RESULTS)/5_1_grt.odb $(CHECKS_RESULTS)/4_cts.odb))

clock-tree:
	@mkdir -p $(CHECKS_OUT)/clock-tree
	$(CHECKS_TIMING) CHECK_ODB=$(CHECKS_ODB) CHECK_OUT=$(CHECKS_OUT)/clock-tree $(CHECKS_OPENROAD) scripts/clock_tree.tcl

clock-tree-bad:
	@mkdir -p $(CHECKS_OUT)/clock-tree-bad
	$(call expect_failure,clock-tree-bad,$(CHECKS_TIMING) CHECK_ODB=$(CHECKS_PLACED_ODB) \
	  CHECK_OUT=$(CHECKS_OUT)/clock-tree-bad $(CHECKS_OPENROAD) scripts/clock_tree.tcl,$(CHECKS_OUT)/clock-tree-bad/no_tree.log,has no clock tree)
ifneq ($(CHECKS_TREE_ODB),)
	TREE_ODB=$(CHECKS_TREE_ODB) BAD_ODB=$(CHECKS_OUT)/clock-tree-bad/bad.odb $(CHECKS_OPENROAD) tests/cases/clock_tree_bad.tcl
	$(call expect_failure,clock-tree-bad,$(CHECKS_TIMING) CHECK_ODB=$(CHECKS_OUT)/clock-tree-bad/bad.odb \
	  CHECK_OUT=$(CHECKS_OUT)/clock-tree-bad $(CHECKS_OPENROAD) scripts/clock_tree.tcl,$(CHECKS_OUT)/clock-tree-bad/leaf.log,^rx_clk0 .* FAIL$$)
else
	@echo "clock-tree-bad: no clock tree database yet, so the delayed leaf is not tried"
endif

# SLVT share
slvt-share:
	@mkdir -p $(CHECKS_OUT)/slvt-share
	$(CHECKS_PYTHON) scripts/slvt_share.py $(CHECKS_ODB) $(CHECKS_OUT)/slvt-share/slvt_share.csv

slvt-share-bad:
	@mkdir -p $(CHECKS_OUT)/slvt-share-bad
	PLACED_ODB=$(CHECKS_PLACED_ODB) BAD_ODB=$(CHECKS_OUT)/slvt-share-bad/bad.odb $(CHECKS_OPENROAD) tests/cases/slvt_share_bad.tcl
	$(call expect_failure,slvt-share-bad,$(CHECKS_PYTHON) scripts/slvt_share.py $(CHECKS_OUT)/slvt-share-bad/bad.odb \
	  $(CHECKS_OUT)/slvt-share-bad/slvt_share.csv,$(CHECKS_OUT)/slvt-share-bad/check.log,SLVT is .* over 35%)

# Utilization over the L, held at the floorplan and reported after placement
utilization-l:
	@mkdir -p $(CHECKS_OUT)/utilization-l
	$(CHECKS_PYTHON) scripts/utilization_l.py $(CHECKS_FLOOR_ODB) floorplan $(CHECKS_OUT)/utilization-l/floorplan.csv
	$(CHECKS_PYTHON) scripts/utilization_l.py $(CHECKS_PLACED_ODB) placed $(CHECKS_OUT)/utilization-l/placed.csv

utilization-l-bad:
	@mkdir -p $(CHECKS_OUT)/utilization-l-bad
	FLOOR_ODB=$(CHECKS_FLOOR_ODB) BAD_ODB=$(CHECKS_OUT)/utilization-l-bad/bad.odb $(CHECKS_OPENROAD) tests/cases/utilization_bad.tcl
	$(call expect_failure,utilization-l-bad,$(CHECKS_PYTHON) scripts/utilization_l.py $(CHECKS_OUT)/utilization-l-bad/bad.odb \
	  floorplan $(CHECKS_OUT)/utilization-l-bad/floorplan.csv,$(CHECKS_OUT)/utilization-l-bad/check.log,at the floorplan is outside)

# Scan shift through every chain of the netlist
SCAN_SHIFT = timeout $(CHECKS_TIMEOUT) python3 scripts/scan_shift.py --stitch-log $(CHECKS_STITCH_LOG) \
             --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT) --liberty $(CHECKS_LIBS)

scan-shift:
	$(SCAN_SHIFT) --odb $(CHECKS_ODB) --out $(CHECKS_OUT)/scan-shift

scan-shift-bad:
	@mkdir -p $(CHECKS_OUT)/scan-shift-bad
	PLACED_ODB=$(CHECKS_PLACED_ODB) BAD_ODB=$(CHECKS_OUT)/scan-shift-bad/bad.odb $(CHECKS_OPENROAD) tests/cases/scan_shift_bad.tcl
	$(call expect_failure,scan-shift-bad,$(SCAN_SHIFT) --odb $(CHECKS_OUT)/scan-shift-bad/bad.odb \
	  --out $(CHECKS_OUT)/scan-shift-bad,$(CHECKS_OUT)/scan-shift-bad/check.log,chain 3: .* FAIL$$)

# Four-state reset check of the RTL
x-check:
	timeout $(CHECKS_TIMEOUT) python3 scripts/x_check.py --out $(CHECKS_OUT)/x-check

x-check-bad:
	python3 tests/cases/x_check_bad.py $(CHECKS_OUT)/x-check-bad/reg_port.sv
	$(call expect_failure,x-check-bad,timeout $(CHECKS_TIMEOUT) python3 scripts/x_check.py --out $(CHECKS_OUT)/x-check-bad \
	  --replace rtl/reg_port.sv=$(CHECKS_OUT)/x-check-bad/reg_port.sv,$(CHECKS_OUT)/x-check-bad/check.log,UNKNOWN reg_ack)
