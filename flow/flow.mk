# Implementation flow, synthesis to detailed placement

FLOW_DESIGN  := shumen_ule
FLOW_WORK    ?= $(BUILD)/$(FLOW_DESIGN)
FLOW_RTL     ?= $(RTL_FILES)
FLOW_THREADS ?= $(THREADS)

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_DESIGN)/base
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/$(FLOW_DESIGN)/base
FLOW_STAMPS  = $(FLOW_WORK)/stamps

# Constraints of each mode, in reading order
FUNC_SDC  = constraints/clocks_func.sdc constraints/resets.sdc constraints/rmmi.sdc \
            constraints/axis.sdc constraints/register_port.sdc constraints/crossings.sdc \
            constraints/scan_func.sdc
SHIFT_SDC = constraints/clocks_shift.sdc constraints/resets.sdc constraints/scan.sdc constraints/ports_shift.sdc

# The flow's own SDC holds both modes, with test_mode and scan_en free
FLOW_SDC  = $(filter-out constraints/scan_func.sdc,$(FUNC_SDC)) flow/flow_modes.sdc constraints/scan.sdc

# Cells left out. Yosys would map plain flip-flops to DFFHQx4, which has no scan twin, and the
# platform's own list is overwritten unless it is given on the command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7* DFFLQ*

FLOOR_SCRIPTS = flow/floorplan_size.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_pins.tcl
FLOW_OPENROAD = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(FLOW_THREADS) \
       VERILOG_FILES="$(abspath $(FLOW_RTL))" SDC_FILE=$(abspath $(FLOW_WORK)/flow.sdc)

.PHONY: synth floorplan place flow-report flow-congestion check-constraints check-grid check-floorplan check-floorplan-bad ci-flow FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_WORK)/placed.odb

# Rewrite a stamp only when the content of its inputs changes, so that the stage after it is
# redone only then. Only the contents count, not the paths, so that a work folder that is moved
# or copied keeps its stamps.
define content_stamp
	@mkdir -p $(dir $@)
	@{ for file in $(1); do md5sum < $$file; done; echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(notdir $@)) changed"; fi
endef

# Flow SDC, both modes at once
$(FLOW_STAMPS)/sdc.sum: FORCE
	$(call content_stamp,$(FLOW_SDC),)

$(FLOW_WORK)/flow.sdc: $(FLOW_STAMPS)/sdc.sum
	{ echo 'set ::flow_all_modes 1'; cat $(FLOW_SDC); } > $@

# Synthesis. It takes only the clock period from the SDC, so a change of constraints alone does
# not redo it.
$(FLOW_STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(FLOW_RTL) flow/config.mk,$(SYNTH_DONT_USE))

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum | $(FLOW_WORK)/flow.sdc
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "Chip area|cells$$" $(FLOW_WORK)/reports/asap7/$(FLOW_DESIGN)/base/synth_stat.txt | tail -3

# Floorplan: the frozen outline, pins, macros, taps and grid. S is fixed at RTL freeze (plan, RTL
# freeze), and the floorplan check fails on any other value.
OUTLINE_SIDE := 98.28

$(FLOW_STAMPS)/floorplan.sum: $(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/flow.sdc FORCE
	$(call content_stamp,$(FLOW_RESULTS)/1_synth.odb $(FLOW_WORK)/flow.sdc $(FLOOR_SCRIPTS) flow/config.mk,$(PLACE_DONT_USE) $(OUTLINE_SIDE))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	cp $(FLOW_WORK)/flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_OUTLINE=$(FLOW_WORK)/outline.env OUTLINE_SIDE=$(OUTLINE_SIDE) \
	  $(FLOW_OPENROAD) flow/floorplan_size.tcl | tee $(FLOW_WORK)/outline.log
	. $(FLOW_WORK)/outline.env && \
	  $(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" DIE_AREA="$$DIE_AREA" CORE_AREA="$$CORE_AREA" do-floorplan

# Placement
$(FLOW_STAMPS)/place.sum: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/supplies.tcl flow/config.mk,$(PLACE_DONT_USE))

$(FLOW_WORK)/placed.odb: $(FLOW_STAMPS)/place.sum
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-place
	cp $(FLOW_RESULTS)/3_place.odb $@
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/placed.sdc

FORCE:

# Constraint check of each mode on the placed database. A pattern that matches nothing is a
# warning in the timer, so the log is searched for it.
SLOW_LIBS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*)) \
            $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

check-constraints: $(FLOW_WORK)/placed.odb
	@for mode in func shift; do \
	  sdc="$(FUNC_SDC)"; [ $$mode = shift ] && sdc="$(SHIFT_SDC)"; \
	  MODE_NAME=$$mode MODE_SDC="$$sdc" SLOW_LIBS="$(SLOW_LIBS)" PLACED_ODB=$< \
	    $(FLOW_OPENROAD) flow/check_constraints.tcl > $(FLOW_WORK)/constraints_$$mode.log 2>&1; status=$$?; \
	  grep "^constraints:" $(FLOW_WORK)/constraints_$$mode.log; \
	  if grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $(FLOW_WORK)/constraints_$$mode.log; then \
	    echo "constraints: $$mode names objects that do not exist"; exit 1; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Supply connectivity of the placed database
check-grid: $(FLOW_WORK)/placed.odb
	PLACED_ODB=$< $(FLOW_OPENROAD) flow/check_grid.tcl > $(FLOW_WORK)/grid.log 2>&1 || \
	  { grep -E "PSM-00(38|39|69)" $(FLOW_WORK)/grid.log | head -20; exit 1; }
	@grep "^grid:" $(FLOW_WORK)/grid.log

# Placed timing of each mode at the slow corner, with sign-off's constraints
flow-report: $(FLOW_WORK)/placed.odb
	@for mode in func shift; do \
	  sdc="$(FUNC_SDC)"; [ $$mode = shift ] && sdc="$(SHIFT_SDC)"; \
	  MODE_SDC="$$sdc" SLOW_LIBS="$(SLOW_LIBS)" PLACED_ODB=$< \
	    $(FLOW_OPENROAD) flow/report_place.tcl > $(FLOW_WORK)/placed_timing_$$mode.log 2>&1 || exit 1; \
	  echo "== $$mode"; sed -n '/^Group /,/^Worst setup path/p' $(FLOW_WORK)/placed_timing_$$mode.log; \
	done

# Floorplan and scan check on the placed database, and the same check shown failing on a copy
# with a macro turned on its side and a receive pin out of lane order
FLOOR_CHECK = openroad -python -no_splash -exit scripts/check_floorplan.py

check-floorplan: $(FLOW_WORK)/placed.odb
	$(FLOOR_CHECK) $< flow/config.mk flow/flow.mk

check-floorplan-bad: $(FLOW_WORK)/placed.odb
	PLACED_ODB=$< BAD_ODB=$(FLOW_WORK)/floorplan_bad.odb $(FLOW_OPENROAD) tests/cases/floorplan_bad.tcl
	@if $(FLOOR_CHECK) $(FLOW_WORK)/floorplan_bad.odb flow/config.mk flow/flow.mk > $(FLOW_WORK)/floorplan_bad.log; then \
	  cat $(FLOW_WORK)/floorplan_bad.log; echo "check-floorplan-bad: the damaged floorplan passed"; exit 1; fi
	@grep -E "^(FAIL|pass)|^     " $(FLOW_WORK)/floorplan_bad.log
	@grep -q "stands R90" $(FLOW_WORK)/floorplan_bad.log && grep -q "rx lane 0 pins are not all before lane 1" $(FLOW_WORK)/floorplan_bad.log
	sed 's/^OUTLINE_SIDE := .*/OUTLINE_SIDE := 98.82/' flow/flow.mk > $(FLOW_WORK)/floorplan_bad_flow.mk
	@if $(FLOOR_CHECK) $< flow/config.mk $(FLOW_WORK)/floorplan_bad_flow.mk > $(FLOW_WORK)/floorplan_bad_side.log; then \
	  cat $(FLOW_WORK)/floorplan_bad_side.log; echo "check-floorplan-bad: another outline side passed"; exit 1; fi
	@grep -A1 "^FAIL outline side frozen" $(FLOW_WORK)/floorplan_bad_side.log
	@echo "check-floorplan-bad: the check failed on the damaged floorplan, as it must"

# CI: the flow through placement, its constraints, its supplies and the floorplan check
ci-flow: place check-constraints check-grid check-floorplan

# Placed congestion, from a trial global route of the placed database
flow-congestion: $(FLOW_WORK)/placed.odb
	PLACED_ODB=$< CONGESTION_REPORT=$(FLOW_WORK)/placed_congestion.rpt \
	  $(FLOW_OPENROAD) flow/report_congestion.tcl > $(FLOW_WORK)/placed_congestion.log 2>&1
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_WORK)/placed_congestion.log

# Clock tree to GDS. These stages take their settings from config_route.mk, which includes
# config.mk, and always run on 8 threads.
ROUTE_CONFIG   = flow/config_route.mk
ROUTE_THREADS  = 8
CTS_SCRIPTS    = flow/cts_pre.tcl flow/cts_post.tcl flow/scan_stitch.tcl flow/supplies.tcl
FINISH_SCRIPTS = flow/final_pre.tcl flow/final_post.tcl

ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/$(ROUTE_CONFIG) WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(ROUTE_THREADS) \
             VERILOG_FILES="$(abspath $(FLOW_RTL))" SDC_FILE=$(abspath $(FLOW_WORK)/flow.sdc) \
             FLOW_SDC_FILE=$(abspath $(FLOW_WORK)/flow.sdc) DONT_USE_CELLS="$(PLACE_DONT_USE)"

FAST_LIBS = $(filter-out %FAKE.lib %_250407.lib.gz,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_*.lib*)) \
            $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# Timing of the func mode and the clock tree at each corner, from one stage's database:
# $(1) database, $(2) parasitics (placement, global or a SPEF), $(3) name of the reports
define stage_report
	@for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  STAGE_ODB=$(1) STAGE_PARASITICS=$(2) STAGE_CORNER=$$corner STAGE_LIBS="$$libs" MODE_SDC="$(FUNC_SDC)" \
	    CLOCK_REPORT=$(FLOW_WORK)/$(3)_clocks_$$corner.rpt \
	    $(FLOW_OPENROAD) flow/report_stage.tcl > $(FLOW_WORK)/$(3)_timing_$$corner.log 2>&1 || exit 1; \
	  echo "== $(3), func, $$corner"; sed -n '/^Setup at/,/^Worst setup path/p' $(FLOW_WORK)/$(3)_timing_$$corner.log | sed '$$d'; \
	done
endef

.PHONY: cts global-route route gds flow-all layout-picture

cts: $(FLOW_RESULTS)/4_cts.odb
global-route: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
gds: $(FLOW_RESULTS)/6_final.gds
flow-all: gds

# Clock tree, with setup and hold repair once the constraints are read again
$(FLOW_STAMPS)/cts.sum: $(FLOW_WORK)/placed.odb FORCE
	$(call content_stamp,$(FLOW_WORK)/placed.odb $(FLOW_WORK)/flow.sdc $(CTS_SCRIPTS) flow/config.mk $(ROUTE_CONFIG),$(PLACE_DONT_USE))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sum
	$(ORFS_ROUTE) do-cts
	$(call stage_report,$@,placement,cts)

# Global route. Look at its congestion and timing before detailed routing.
$(FLOW_STAMPS)/global_route.sum: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(FLOW_RESULTS)/4_cts.odb flow/groute_pre.tcl $(ROUTE_CONFIG),)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/global_route.sum
	$(ORFS_ROUTE) do-5_1_grt
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_LOGS)/5_1_grt.log | tail -12
	$(call stage_report,$@,global,global_route)

# Detailed route and filler cells
$(FLOW_STAMPS)/route.sum: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$(FLOW_RESULTS)/5_1_grt.odb $(ROUTE_CONFIG),)

$(FLOW_RESULTS)/5_route_routed.odb: $(FLOW_STAMPS)/route.sum
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -E "Total wire length|Total number of vias|violations" $(FLOW_LOGS)/5_2_route.log | tail -4
	mv $(FLOW_RESULTS)/5_route.odb $@

# Clock tree ECO on the routed database
$(FLOW_STAMPS)/clock_eco.sum: $(FLOW_RESULTS)/5_route_routed.odb FORCE
	$(call content_stamp,$(FLOW_RESULTS)/5_route_routed.odb flow/clock_eco.tcl flow/eco_apply.tcl $(FUNC_SDC),)

$(FLOW_RESULTS)/5_4_clock_eco.odb: $(FLOW_STAMPS)/clock_eco.sum
	ECO_IN_ODB=$(FLOW_RESULTS)/5_route_routed.odb ECO_OUT_ODB=$(FLOW_RESULTS)/5_4_clock_eco_plan.odb \
	  ECO_SWAPS=$(FLOW_RESULTS)/5_4_clock_eco_swaps.txt ECO_LIBS="$(SLOW_LIBS)" MODE_SDC="$(FUNC_SDC)" \
	  $(FLOW_OPENROAD) flow/clock_eco.tcl > $(FLOW_LOGS)/5_4_clock_eco.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_4_clock_eco.log; exit 1; }
	ECO_IN_ODB=$(FLOW_RESULTS)/5_route_routed.odb ECO_OUT_ODB=$@ ECO_SWAPS=$(FLOW_RESULTS)/5_4_clock_eco_swaps.txt \
	  $(FLOW_OPENROAD) flow/eco_apply.tcl >> $(FLOW_LOGS)/5_4_clock_eco.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_4_clock_eco.log; exit 1; }
	@grep "^eco:" $(FLOW_LOGS)/5_4_clock_eco.log

# Setup ECO on the routed database: logic cells of the paths under SETUP_ECO_TARGET at SS go to
# SLVT, and each swap that leaves a hold path under HOLD_ECO_FLOOR at FF, in either mode, is taken
# back. The cells keep their footprint and pins, so the routing stands. The final stage reads the
# result as 5_route.odb.
SETUP_ECO_TARGET = 40
HOLD_ECO_FLOOR   = 15
SETUP_ECO_SWAPS  = $(FLOW_RESULTS)/5_5_setup_eco_swaps.txt
SETUP_ECO_SPEF   = $(FLOW_RESULTS)/5_5_setup_eco.spef
SETUP_ECO_LOG    = $(FLOW_LOGS)/5_5_setup_eco.log
define setup_eco_session
	ECO_STEP=$(1) ECO_LIBS="$(2)" MODE_NAME=$(3) MODE_SDC="$(4)" ECO_IN_ODB=$(FLOW_RESULTS)/5_4_clock_eco.odb ECO_OUT_ODB=$@ \
	  ECO_SWAPS=$(SETUP_ECO_SWAPS) ECO_SPEF=$(SETUP_ECO_SPEF) SETUP_ECO_TARGET=$(SETUP_ECO_TARGET) \
	  HOLD_ECO_FLOOR=$(HOLD_ECO_FLOOR) $(FLOW_OPENROAD) flow/setup_eco.tcl >> $(SETUP_ECO_LOG) 2>&1 || \
	  { tail -20 $(SETUP_ECO_LOG); exit 1; }
endef

$(FLOW_STAMPS)/setup_eco.sum: $(FLOW_RESULTS)/5_4_clock_eco.odb FORCE
	$(call content_stamp,$(FLOW_RESULTS)/5_4_clock_eco.odb flow/setup_eco.tcl flow/eco_apply.tcl $(FUNC_SDC) $(SHIFT_SDC),$(SETUP_ECO_TARGET) $(HOLD_ECO_FLOOR))

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/setup_eco.sum
	@rm -f $(SETUP_ECO_LOG)
	$(call setup_eco_session,pick,$(SLOW_LIBS),func,$(FUNC_SDC))
	$(call setup_eco_session,hold,$(FAST_LIBS),func,$(FUNC_SDC))
	$(call setup_eco_session,hold,$(FAST_LIBS),shift,$(SHIFT_SDC))
	ECO_IN_ODB=$(FLOW_RESULTS)/5_4_clock_eco.odb ECO_OUT_ODB=$@ ECO_SWAPS=$(SETUP_ECO_SWAPS) \
	  $(FLOW_OPENROAD) flow/eco_apply.tcl >> $(SETUP_ECO_LOG) 2>&1 || { tail -20 $(SETUP_ECO_LOG); exit 1; }
	@grep -E "^(eco:|worst slack)" $(SETUP_ECO_LOG)

# Final database, parasitics and report, then GDS with the platform's layer map
$(FLOW_STAMPS)/final.sum: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(FLOW_RESULTS)/5_route.odb $(FINISH_SCRIPTS) $(ROUTE_CONFIG),)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.sum
	$(ORFS_ROUTE) do-finish do-gds
	$(call stage_report,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/6_final.spef,final)

# Layout picture of the routed database, or of the placed one before routing. LAYOUT_MARK names a
# file of instances, one a line, to be highlighted.
LAYOUT_ODB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_WORK)/placed.odb)
LAYOUT_NAME = $(if $(findstring 6_final,$(LAYOUT_ODB)),routed,placed)
LAYOUT_PNG ?= runs/$(FLOW_DESIGN)_$(LAYOUT_NAME).png
LAYOUT_MARK ?=
ASAP7_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef fakeram_256x64.lef)

layout-picture:
	@mkdir -p $(FLOW_WORK) $(dir $(LAYOUT_PNG))
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_DEF=$(FLOW_WORK)/picture.def $(FLOW_OPENROAD) flow/picture_def.tcl \
	  > $(FLOW_WORK)/picture.log 2>&1 || { tail -20 $(FLOW_WORK)/picture.log; exit 1; }
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_WORK)/picture.def $(LAYOUT_PNG) 800 $(ASAP7_LEFS) \
	  $(if $(LAYOUT_MARK),--mark $(LAYOUT_MARK))

-include flow/views.mk
