# ECO of release 1.3 on release 1.1's routed database: the functional change of RX_FRAMES_BAD and
# the shift clock balance

# The change, its registers and its sign-off. The patch applies to a copy of the frozen RTL, the
# frozen design keeps its own files, and make still rebuilds release 1.1 from them.
ECO_NAME      = bad_count
ECO_PATCH     = eco/$(ECO_NAME).patch
ECO_REGISTERS = eco/$(ECO_NAME).registers
ECO_CONFIG    = signoff/$(DESIGN)_$(ECO_NAME).toml
ECO_PREFIX    = eco_$(ECO_NAME)

ECO_DIR     = $(BUILD)/eco/$(ECO_NAME)
ECO_WORK    = $(BUILD)/$(DESIGN)_$(ECO_NAME)
ECO_RESULTS = $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_LOGS    = $(ECO_WORK)/logs/asap7/$(DESIGN)/base
ECO_STAMPS  = $(ECO_WORK)/stamps
ECO_RTL     = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_START   = $(FLOW_RESULTS)/6_final.odb
ECO_SCRIPTS = eco/functional_eco.py eco/scan_clock.py $(ECO_REGISTERS)

.PHONY: eco-rtl eco-synth eco eco-gds eco-views eco-views-commit eco-shift-table eco-signoff eco-checks eco-layout-picture \
        eco-frozen-except eco-plan

eco-rtl: $(ECO_DIR)/design.json
eco-synth: $(ECO_RESULTS)/1_2_yosys.v
eco: $(ECO_RESULTS)/5_route.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

# Patched copy of the RTL, and a design file that names it in place of rtl/
$(ECO_STAMPS)/rtl.sum: FORCE
	$(call content_stamp,$(ECO_PATCH) $(RTL_FILES) design.json,)

$(ECO_DIR)/design.json: $(ECO_STAMPS)/rtl.sum
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = [name.replace('rtl/', '$(ECO_DIR)/rtl/', 1) for name in design['files']]; \
	  design['inc'] = [name.replace('rtl', '$(ECO_DIR)/rtl', 1) for name in design['inc']]; \
	  json.dump(design, open('$@', 'w'), indent=2)"

# Synthesis of the patched copy with release 1.1's settings
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(abspath $(ECO_WORK)) \
           NUM_CORES=$(ROUTE_THREADS) VERILOG_FILES="$(abspath $(ECO_RTL))" SDC_FILE=$(abspath $(FLOW_WORK)/flow.sdc)

$(ECO_STAMPS)/synth.sum: $(ECO_DIR)/design.json FORCE
	$(call content_stamp,$(ECO_RTL) flow/config.mk,$(SYNTH_DONT_USE))

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/synth.sum | $(FLOW_WORK)/flow.sdc
	$(ECO_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/config.mk DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys
	@grep -E "Chip area|cells$$" $(ECO_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt | tail -3

# The ECO on release 1.1's final database: the changed registers' fan-in cones come in from the
# patched netlist, the gates that fed only the old cones go, the new cells are placed with every
# other cell locked, delay cells go in front of changed registers under ECO_HOLD_FLOOR (ps) of hold
# at the fast corner, and with the fill taken out, as in the flow, the router routes every signal
# net again on the kept global route (ECO_REROUTE = all); clock nets keep their wires but the leaf
# nets that gain a register. ECO_REROUTE = near routes only the changed nets and those of the new
# cells' neighbours, which stopped on a pin without an access point on this database. The fill
# goes back after routing.
ECO_HOLD_FLOOR = 15
ECO_REROUTE    = all

$(ECO_START): $(FLOW_RESULTS)/6_final.gds
	@test -s $@

# The shift clock balance goes in with the change. scan_clk reaches the rx and tx trees through the
# clock muxes' B1 inputs, which the tree builder hung on core_clk leaf nets, so that in shift those
# trees arrived a whole core_clk insertion late. The plan (eco/scan_clock_plan.tcl), made on release
# 1.1's extracted layout in shift at SS, picks for each mux a core_clk tree net higher up its branch,
# and the ECO feeds B1 from a new buffer on it (eco/scan_clock.py), routed with the change.
ECO_SCAN_PLAN   = $(ECO_WORK)/scan_clock_plan.txt
# The buffer is the tree's BUFx12f in SLVT: on the clock tree database of release 1.1, with wires
# estimated, its LVT twin left lane 0's tree 0.1 ps after the core_clk tree's latest sink, and the
# SLVT one 6 ps before it. Muxes that take the same net beside the same load share one buffer, so
# that the root net, which drives half the core_clk sinks, carries two more inputs and not five.
ECO_SCAN_BUFFER = BUFx12f_ASAP7_75t_SL
ECO_START_SPEF  = $(FLOW_RESULTS)/6_final.spef

$(ECO_STAMPS)/scan_clock_plan.sum: $(ECO_START) FORCE
	$(call content_stamp,$(ECO_START) $(ECO_START_SPEF) eco/scan_clock_plan.tcl $(SHIFT_SDC),$(ECO_SCAN_BUFFER))

$(ECO_SCAN_PLAN): $(ECO_STAMPS)/scan_clock_plan.sum
	@mkdir -p $(ECO_LOGS)
	PLAN_LIBS="$(SLOW_LIBS)" PLAN_ODB=$(ECO_START) PLAN_SPEF=$(ECO_START_SPEF) PLAN_SDC="$(SHIFT_SDC)" \
	  PLAN_BUFFER=$(ECO_SCAN_BUFFER) PLAN_OUT=$@.new $(FLOW_OPENROAD) eco/scan_clock_plan.tcl > $(ECO_LOGS)/5_0_scan_clock_plan.log 2>&1 || \
	  { grep -E "^(Error|plan: FAIL)" $(ECO_LOGS)/5_0_scan_clock_plan.log; tail -5 $(ECO_LOGS)/5_0_scan_clock_plan.log; exit 1; }
	@grep -E "^plan: (predicted|.* takes)" $(ECO_LOGS)/5_0_scan_clock_plan.log
	mv $@.new $@

$(ECO_STAMPS)/eco.sum: $(ECO_RESULTS)/1_2_yosys.v $(ECO_START) $(ECO_SCAN_PLAN) FORCE
	$(call content_stamp,$(ECO_RESULTS)/1_2_yosys.v $(ECO_START) $(ECO_SCAN_PLAN) $(ECO_SCRIPTS) $(FUNC_SDC),$(ECO_PREFIX) $(ECO_HOLD_FLOOR) $(ECO_REROUTE) $(ECO_THREADS))

# The ECO's session runs on 14 threads, a fixed count, so that two builds give the same database.
# In make signoff it starts beside release 1.1's sign-off, which ends within its first half hour.
ECO_THREADS = 14

ECO_ENV = ECO_START_ODB=$(ECO_START) ECO_NETLIST=$(ECO_RESULTS)/1_2_yosys.v ECO_REGISTERS=$(ECO_REGISTERS) \
          ECO_PREFIX=$(ECO_PREFIX) ECO_LISTS=$(ECO_WORK)/changes ECO_THREADS=$(ECO_THREADS) \
          ECO_HOLD_LIBS="$(FAST_LIBS)" ECO_SDC="$(FUNC_SDC)" ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_REROUTE=$(ECO_REROUTE) \
          ECO_SCAN_CLOCK_PLAN=$(ECO_SCAN_PLAN)

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/eco.sum
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) ECO_OUT_ODB=$@.new ECO_LOG=$(ECO_LOGS)/5_eco.log \
	  openroad -python -no_splash -exit eco/functional_eco.py > $(ECO_LOGS)/5_eco.log 2>&1 || \
	  { grep -E "^eco: FAIL|ERROR" $(ECO_LOGS)/5_eco.log; tail -5 $(ECO_LOGS)/5_eco.log; exit 1; }
	@grep -E "^eco: [0-9]|^eco: .* clocked|^eco: hold|violations" $(ECO_LOGS)/5_eco.log | tail -50
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.new $@

# Size of the change before the run: the cone and the gates that it frees, on the start database
eco-plan: $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ENV) ECO_OUT_ODB=/dev/null ECO_PLAN_ONLY=1 \
	  openroad -python -no_splash -exit eco/functional_eco.py | grep -E "^eco: (plan|FAIL|[0-9]+ changed|the cones)"

# Final database, parasitics, report and GDS, by the flow's own final stages. The ECO's final setup
# (eco/final_pre.tcl) runs release 1.1's and then swaps the cells of $(ECO_SWAPS) to their
# threshold-voltage twins, which keep size, pins and wires: the setup repair of the ECO.
ECO_SWAPS = eco/$(ECO_NAME).swaps

$(ECO_STAMPS)/final.sum: $(ECO_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(ECO_RESULTS)/5_route.odb $(FINISH_SCRIPTS) $(ROUTE_CONFIG) eco/final_pre.tcl $(ECO_SWAPS),)

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/final.sum
	ECO_FLOW_FINAL_PRE=$(abspath flow/final_pre.tcl) ECO_SWAPS=$(abspath $(ECO_SWAPS)) \
	  $(ECO_ORFS) DESIGN_CONFIG=$(CURDIR)/$(ROUTE_CONFIG) DONT_USE_CELLS="$(PLACE_DONT_USE)" \
	  FLOW_SDC_FILE=$(abspath $(FLOW_WORK)/flow.sdc) PRE_FINAL_REPORT_TCL=$(abspath eco/final_pre.tcl) do-finish do-gds
	@grep -E "^eco: " $(ECO_LOGS)/6_report.log
	$(call stage_report,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,eco_final)

# Views of release 1.3, from the ECO's database, and their copies under release 1.3's names
ECO_VIEWS   = $(ECO_WORK)/views
ECO_RELEASE = 1.3

# In shift the ECO's constraints add a hold false path to the synchronizers' first stages
# (constraints/sync_shift.sdc), which the shift clock balance brought within reach
ECO_SHIFT_SDC = $(SHIFT_SDC) constraints/sync_shift.sdc

eco-views: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views FLOW_WORK=$(ECO_WORK) SHIFT_SDC="$(ECO_SHIFT_SDC)" -o $(ECO_RESULTS)/6_final.gds

eco-views-commit:
	cd $(ECO_VIEWS) && md5sum --check --quiet $(DESIGN).md5
	cp $(ECO_VIEWS)/$(DESIGN).lef views/$(DESIGN)_$(ECO_RELEASE).lef
	for corner in $(VIEWS_CORNERS); do cp $(ECO_VIEWS)/$(DESIGN)_$$corner.lib views/$(DESIGN)_$(ECO_RELEASE)_$$corner.lib; done
	@if cmp -s views/$(DESIGN).lef views/$(DESIGN)_$(ECO_RELEASE).lef; then echo "eco-views-commit: release $(ECO_RELEASE)'s LEF equals release 1.1's"; \
	  else diff views/$(DESIGN).lef views/$(DESIGN)_$(ECO_RELEASE).lef | head -20; echo "eco-views-commit: release $(ECO_RELEASE)'s LEF differs from release 1.1's"; fi

# scan_clk's insertion table in the integration notes, from the views' shift sessions of one build,
# naming its run (VIEWS_RUN)
eco-shift-table:
	@[ -n "$(VIEWS_RUN)" ] || { echo "eco-shift-table: name the run of the database, as in VIEWS_RUN=r21"; exit 1; }
	cd $(ECO_VIEWS) && md5sum --check --quiet $(DESIGN).md5
	python3 scripts/shift_insertion_table.py --run $(VIEWS_RUN) --release $(ECO_RELEASE) --document doc/integration.rst \
	  --logs $(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS)/logs/insertion_shift_$(corner).log)

# Sign-off of the ECO, and beside it the own checks on its layout and on their bad inputs. The
# floorplan, placement and scan stitching are release 1.1's, so those checks read them from its
# build.
ECO_SIGNOFF_OUT = $(BUILD)/signoff/$(DESIGN)_$(ECO_NAME)

eco-signoff: eco-gds eco-views
	$(MAKE) --no-print-directory eco-checks > $(BUILD)/checks_$(ECO_NAME).log 2>&1 & checks=$$!; \
	  signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff_$(ECO_NAME).log; \
	  status=$${PIPESTATUS[0]}; grep -qE "^SIGNOFF (PASS|OPEN)" $(BUILD)/signoff_$(ECO_NAME).log || status=1; \
	  wait $$checks || { grep -E "Error [0-9]|did not fail" $(BUILD)/checks_$(ECO_NAME).log | head -20; \
	    echo "eco-signoff: an own check failed, log in $(BUILD)/checks_$(ECO_NAME).log"; status=1; }; \
	  grep -E "^SIGNOFF" $(BUILD)/signoff_$(ECO_NAME).log; exit $$status

ECO_CHECKS = CHECKS_WORK=$(ECO_WORK) CHECKS_OUT=$(BUILD)/checks_$(ECO_NAME) CHECKS_SHIFT_SDC="$(ECO_SHIFT_SDC)" \
             CHECKS_FLOOR_ODB=$(FLOW_RESULTS)/2_floorplan.odb CHECKS_PLACED_ODB=$(FLOW_WORK)/placed.odb \
             CHECKS_LOGS=$(FLOW_LOGS) CHECKS_DESIGN=$(ECO_DIR)/design.json CHECKS_REG_PORT=$(ECO_DIR)/rtl/reg_port.sv

eco-checks: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -k own-checks own-checks-bad $(ECO_CHECKS)

# Layout picture with the ECO's cells marked
eco-layout-picture:
	cut -d' ' -f1 $(ECO_WORK)/changes/added.txt > $(ECO_WORK)/changes/marked.txt
	$(MAKE) --no-print-directory layout-picture FLOW_WORK=$(ECO_WORK) LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb \
	  LAYOUT_MARK=$(ECO_WORK)/changes/marked.txt LAYOUT_PNG=runs/$(DESIGN)_$(ECO_NAME).png

# Rewrite the [frozen] except list of the ECO's configuration from its lists of changed cells
eco-frozen-except:
	LEAVES_ODB=$(ECO_RESULTS)/5_route.odb LEAVES_LISTING=$(ECO_WORK)/changes/scan_clock.txt \
	  LEAVES_OUT=$(ECO_WORK)/changes/scan_clock_leaves.txt $(FLOW_OPENROAD) eco/scan_clock_leaves.tcl | grep "^leaves:"
	python3 eco/frozen_except.py --changes $(ECO_WORK)/changes --prefix $(ECO_PREFIX) --config $(ECO_CONFIG)
