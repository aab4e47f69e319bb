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

# The SPEF that the flow writes beside the final database. A routed database without one is
# extracted by the check itself, and one before routing is estimated.
CHECKS_SPEF ?= $(wildcard $(basename $(CHECKS_ODB)).spef)

CHECKS_LIBS       ?= $(SLOW_LIBS)
CHECKS_FAST_LIBS  ?= $(FAST_LIBS)
CHECKS_SDC        ?= $(FUNC_SDC)
CHECKS_SHIFT_SDC  ?= $(SHIFT_SDC)
CHECKS_CORNERS    ?= slow fast
CHECKS_DESIGN     ?= design.json
CHECKS_REG_PORT   ?= rtl/reg_port.sv

CHECKS_OPENROAD = timeout $(CHECKS_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)
CHECKS_PYTHON   = timeout $(CHECKS_TIMEOUT) openroad -python -no_splash -exit -threads $(CHECKS_THREADS)

# Environment of one timing session: $(1) corner, $(2) mode, $(3) database, $(4) SPEF or nothing
checks_timing = CHECK_CORNER=$(1) CHECK_LIBS="$(if $(filter fast,$(1)),$(CHECKS_FAST_LIBS),$(CHECKS_LIBS))" \
                MODE_NAME=$(2) MODE_SDC="$(if $(filter shift,$(2)),$(CHECKS_SHIFT_SDC),$(CHECKS_SDC))" \
                CHECK_ODB=$(3) CHECK_SPEF="$(4)"

.PHONY: own-checks own-checks-bad gray-skew gray-skew-bad gray-bus-doc clock-tree clock-tree-bad slvt-share \
        slvt-share-bad utilization-l utilization-l-bad scan-shift scan-shift-bad x-check x-check-bad \
        x-check-netlist x-check-netlist-bad lane-skew-gates lane-skew-gates-bad

# Run a check on its bad input, and pass only if the check fails with exit 1 and prints the
# line that names the planted fault
define expect_failure
	@status=0; $(2) > $(3) 2>&1 || status=$$?; cat $(3); \
	if [ $$status -ne 1 ] || ! grep -qE '$(4)' $(3); then \
	  echo "$(1): the check did not fail as it must on its bad input (exit $$status)"; exit 1; fi; \
	echo "$(1): the check failed on its bad input, as it must"
endef

# Run a timing check in one session per mode and corner, each with its own log, and fail after
# the last session if any failed: $(1) check, $(2) script, $(3) modes, $(4) database, $(5) SPEF
define corner_sessions
	@mkdir -p $(CHECKS_OUT)/$(1)
	@status=0; \
	$(foreach mode,$(3),$(foreach corner,$(CHECKS_CORNERS),\
	  echo "$(1): $(mode) mode, $(corner) corner, log in $(CHECKS_OUT)/$(1)/$(mode)_$(corner).log"; \
	  start=$$SECONDS; \
	  $(call checks_timing,$(corner),$(mode),$(4),$(5)) CHECK_OUT=$(CHECKS_OUT)/$(1) \
	    $(CHECKS_OPENROAD) $(2) > $(CHECKS_OUT)/$(1)/$(mode)_$(corner).log 2>&1; \
	  session=$$?; grep -vE '^\[(INFO|WARNING)|^(read_|source |Found [0-9]+ )' $(CHECKS_OUT)/$(1)/$(mode)_$(corner).log; \
	  echo "$(1): $(mode) mode, $(corner) corner, exit $$session after $$((SECONDS - start)) s"; \
	  [ $$session -gt $$status ] && status=$$session; ))\
	exit $$status
endef

# Damage a copy of the latest database with a tests/cases script and expect the check to fail on
# it: $(1) target, $(2) damage script, $(3) check command without --odb and --out, $(4) pattern
define bad_netlist
	@mkdir -p $(CHECKS_OUT)/$(1)
	NETLIST_ODB=$(CHECKS_ODB) BAD_ODB=$(CHECKS_OUT)/$(1)/bad.odb $(CHECKS_OPENROAD) tests/cases/$(2)
	$(call expect_failure,$(1),$(3) --odb $(CHECKS_OUT)/$(1)/bad.odb \
	  --out $(CHECKS_OUT)/$(1),$(CHECKS_OUT)/$(1)/check.log,$(4))
endef

own-checks: gray-skew clock-tree slvt-share utilization-l scan-shift x-check x-check-netlist lane-skew-gates

own-checks-bad: gray-skew-bad clock-tree-bad slvt-share-bad utilization-l-bad scan-shift-bad x-check-bad \
                x-check-netlist-bad lane-skew-gates-bad

# Gray pointer buses, at each corner
gray-skew:
	$(call corner_sessions,gray-skew,scripts/gray_skew.tcl,func,$(CHECKS_ODB),$(CHECKS_SPEF))

# The same check on a placed copy with one bit stretched across the die, and on a routed copy,
# read with its SPEF, with a chain of buffers in front of one first stage
gray-skew-bad:
	@mkdir -p $(CHECKS_OUT)/gray-skew-bad
	PLACED_ODB=$(CHECKS_PLACED_ODB) BAD_ODB=$(CHECKS_OUT)/gray-skew-bad/bad.odb $(CHECKS_OPENROAD) tests/cases/gray_skew_bad.tcl
	$(call expect_failure,gray-skew-bad,$(call checks_timing,slow,func,$(CHECKS_OUT)/gray-skew-bad/bad.odb,) \
	  CHECK_OUT=$(CHECKS_OUT)/gray-skew-bad $(CHECKS_OPENROAD) scripts/gray_skew.tcl,$(CHECKS_OUT)/gray-skew-bad/check.log,^lane2_write .* FAIL$$)
ifneq ($(CHECKS_SPEF),)
	@mkdir -p $(CHECKS_OUT)/gray-skew-bad/routed
	ROUTED_ODB=$(CHECKS_ODB) BAD_ODB=$(CHECKS_OUT)/gray-skew-bad/routed/bad.odb $(CHECKS_OPENROAD) \
	  tests/cases/gray_skew_routed_bad.tcl
	$(call expect_failure,gray-skew-bad,$(call checks_timing,slow,func,$(CHECKS_OUT)/gray-skew-bad/routed/bad.odb,$(CHECKS_SPEF)) \
	  CHECK_OUT=$(CHECKS_OUT)/gray-skew-bad/routed $(CHECKS_OPENROAD) scripts/gray_skew.tcl,$(CHECKS_OUT)/gray-skew-bad/routed/check.log,^lane2_write .* FAIL$$)
else
	@echo "gray-skew-bad: no SPEF beside $(CHECKS_ODB), so the routed copy is not tried"
endif

# Gray-bus page, from the gray-skew tables of both corners. Name the run that made them, as in
# make gray-bus-doc CHECKS_RUN=r05.
gray-bus-doc:
	python3 scripts/gray_bus_doc.py --run "$(CHECKS_RUN)" --database $(CHECKS_ODB) --spef "$(CHECKS_SPEF)" \
	  --tables $(CHECKS_OUT)/gray-skew --out doc/gray_bus.rst

# Clock insertion and skew at each corner: each functional clock in the func mode, and scan_clk on
# each tree and over all trees in the shift mode. The check must refuse the placed database, which
# has no tree, and fail a tree database in which one lane 0 leaf is delayed, in both modes.
# CLOCK_TREE_MISSES names the modes whose miss is listed for the layout under check (release 1.1:
# shift, whose scan_clk misses both limits). Those sessions must fail as listed, and a pass there
# fails the target, since the listing would no longer be true.
CLOCK_TREE_MISSES ?=
CHECKS_TREE_ODB ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb $(CHECKS_RESULTS)/5_route.odb \
                     $(CHECKS_RESULTS)/5_1_grt.odb $(CHECKS_RESULTS)/4_cts.odb))
CHECKS_TREE_SPEF ?= $(if $(CHECKS_TREE_ODB),$(wildcard $(basename $(CHECKS_TREE_ODB)).spef))

clock-tree:
	$(call corner_sessions,clock-tree,scripts/clock_tree.tcl,$(filter-out $(CLOCK_TREE_MISSES),func shift),$(CHECKS_ODB),$(CHECKS_SPEF))
	@for mode in $(CLOCK_TREE_MISSES); do for corner in $(CHECKS_CORNERS); do \
	  log=$(CHECKS_OUT)/clock-tree/$${mode}_$${corner}.log; status=0; \
	  libs="$(CHECKS_LIBS)"; [ $$corner = fast ] && libs="$(CHECKS_FAST_LIBS)"; \
	  sdc="$(CHECKS_SDC)"; [ $$mode = shift ] && sdc="$(CHECKS_SHIFT_SDC)"; \
	  echo "clock-tree: $$mode mode, $$corner corner, a listed miss, log in $$log"; \
	  CHECK_CORNER=$$corner CHECK_LIBS="$$libs" MODE_NAME=$$mode MODE_SDC="$$sdc" CHECK_ODB=$(CHECKS_ODB) \
	    CHECK_SPEF="$(CHECKS_SPEF)" CHECK_OUT=$(CHECKS_OUT)/clock-tree $(CHECKS_OPENROAD) scripts/clock_tree.tcl \
	    > $$log 2>&1 || status=$$?; \
	  grep -vE '^\[(INFO|WARNING)|^(read_|source |Found [0-9]+ )' $$log; \
	  if [ $$status -ne 1 ] || ! grep -q "^clock-tree: FAIL at the $$corner corner" $$log; then \
	    echo "clock-tree: $$mode mode at the $$corner corner did not fail as listed (exit $$status)"; exit 1; fi; \
	  echo "clock-tree: $$mode mode at the $$corner corner misses its limits, a listed miss"; \
	done; done

clock-tree-bad:
	@mkdir -p $(CHECKS_OUT)/clock-tree-bad
	$(call expect_failure,clock-tree-bad,$(call checks_timing,slow,func,$(CHECKS_PLACED_ODB),) \
	  CHECK_OUT=$(CHECKS_OUT)/clock-tree-bad $(CHECKS_OPENROAD) scripts/clock_tree.tcl,$(CHECKS_OUT)/clock-tree-bad/no_tree.log,has no clock tree)
ifneq ($(CHECKS_TREE_ODB),)
	TREE_ODB=$(CHECKS_TREE_ODB) BAD_ODB=$(CHECKS_OUT)/clock-tree-bad/bad.odb $(CHECKS_OPENROAD) tests/cases/clock_tree_bad.tcl
	$(call expect_failure,clock-tree-bad,$(call checks_timing,slow,func,$(CHECKS_OUT)/clock-tree-bad/bad.odb,$(CHECKS_TREE_SPEF)) \
	  CHECK_OUT=$(CHECKS_OUT)/clock-tree-bad $(CHECKS_OPENROAD) scripts/clock_tree.tcl,$(CHECKS_OUT)/clock-tree-bad/leaf.log,^rx_clk0 .* FAIL$$)
	$(call expect_failure,clock-tree-bad,$(call checks_timing,slow,shift,$(CHECKS_OUT)/clock-tree-bad/bad.odb,$(CHECKS_TREE_SPEF)) \
	  CHECK_OUT=$(CHECKS_OUT)/clock-tree-bad $(CHECKS_OPENROAD) scripts/clock_tree.tcl,$(CHECKS_OUT)/clock-tree-bad/leaf_shift.log,^all trees .* FAIL$$)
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

# Utilization over the L, held at the floorplan and reported after placement and after routing
CHECKS_ROUTED_ODB ?= $(wildcard $(CHECKS_RESULTS)/6_final.odb)

utilization-l:
	@mkdir -p $(CHECKS_OUT)/utilization-l
	$(CHECKS_PYTHON) scripts/utilization_l.py $(CHECKS_FLOOR_ODB) floorplan $(CHECKS_OUT)/utilization-l/floorplan.csv
	$(CHECKS_PYTHON) scripts/utilization_l.py $(CHECKS_PLACED_ODB) placed $(CHECKS_OUT)/utilization-l/placed.csv
ifneq ($(CHECKS_ROUTED_ODB),)
	$(CHECKS_PYTHON) scripts/utilization_l.py $(CHECKS_ROUTED_ODB) routed $(CHECKS_OUT)/utilization-l/routed.csv
else
	@echo "utilization-l: no final database yet, so the routed figure is not measured"
endif

utilization-l-bad:
	@mkdir -p $(CHECKS_OUT)/utilization-l-bad
	FLOOR_ODB=$(CHECKS_FLOOR_ODB) BAD_ODB=$(CHECKS_OUT)/utilization-l-bad/bad.odb $(CHECKS_OPENROAD) tests/cases/utilization_bad.tcl
	$(call expect_failure,utilization-l-bad,$(CHECKS_PYTHON) scripts/utilization_l.py $(CHECKS_OUT)/utilization-l-bad/bad.odb \
	  floorplan $(CHECKS_OUT)/utilization-l-bad/floorplan.csv,$(CHECKS_OUT)/utilization-l-bad/check.log,at the floorplan is outside)

# Scan shift through every chain of the latest netlist, and through a copy of it with one flip-flop
# of chain 3 bypassed
SCAN_SHIFT = timeout $(CHECKS_TIMEOUT) python3 scripts/scan_shift.py --stitch-log $(CHECKS_STITCH_LOG) \
             --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT) --liberty $(CHECKS_LIBS)

scan-shift:
	$(SCAN_SHIFT) --odb $(CHECKS_ODB) --out $(CHECKS_OUT)/scan-shift

scan-shift-bad:
	$(call bad_netlist,scan-shift-bad,scan_shift_bad.tcl,$(SCAN_SHIFT),chain 3: .* FAIL$$)

# Four-state reset check of the RTL
x-check:
	timeout $(CHECKS_TIMEOUT) python3 scripts/x_check.py --design $(CHECKS_DESIGN) --out $(CHECKS_OUT)/x-check

x-check-bad:
	python3 tests/cases/x_check_bad.py $(CHECKS_OUT)/x-check-bad/reg_port.sv $(CHECKS_REG_PORT)
	$(call expect_failure,x-check-bad,timeout $(CHECKS_TIMEOUT) python3 scripts/x_check.py --design $(CHECKS_DESIGN) \
	  --out $(CHECKS_OUT)/x-check-bad --replace $(CHECKS_REG_PORT)=$(CHECKS_OUT)/x-check-bad/reg_port.sv,$(CHECKS_OUT)/x-check-bad/check.log,UNKNOWN reg_ack)

# The same reset check on the latest netlist, with cell models from the slow Liberty, and on a
# copy in which the reg_ack flip-flop only reloads its own state
X_CHECK_NETLIST = timeout $(CHECKS_TIMEOUT) python3 scripts/x_check.py --threads $(CHECKS_THREADS) --liberty $(CHECKS_LIBS)

x-check-netlist:
	$(X_CHECK_NETLIST) --odb $(CHECKS_ODB) --out $(CHECKS_OUT)/x-check-netlist

x-check-netlist-bad:
	$(call bad_netlist,x-check-netlist-bad,x_check_netlist_bad.tcl,$(X_CHECK_NETLIST),UNKNOWN reg_ack)

# Lane skew at the deskew budget, one symbol beyond it and at 19 symbols, and the workload, on the
# netlist of the latest database, and on a copy in which lane 1 never shows its marker to deskew
LANE_SKEW_GATES = timeout $(CHECKS_TIMEOUT) python3 scripts/gate_bench.py --threads $(CHECKS_THREADS) \
                  --timeout $(CHECKS_TIMEOUT) --liberty $(CHECKS_LIBS)

lane-skew-gates:
	$(LANE_SKEW_GATES) --odb $(CHECKS_ODB) --out $(CHECKS_OUT)/lane-skew-gates

lane-skew-gates-bad:
	$(call bad_netlist,lane-skew-gates-bad,gate_bench_bad.tcl,$(LANE_SKEW_GATES),^gate-bench: test=lane_skew: ERROR at .* latest by 8\.00 symbols: [0-9]+ flushes within the deskew budget)
