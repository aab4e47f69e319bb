# Hand-off views

# Views of the routed block. With the flow's own GDS as VIEWS_GDS, make views first brings the flow
# up to date. To take the views of a database as it stands, name its files or give make
# -o $(VIEWS_GDS), and check with make -n that no stage of the flow would run. Every log goes under
# $(VIEWS_DIR)/logs.
VIEWS_DIR     = $(FLOW_WORK)/views
VIEWS_LOGS    = $(VIEWS_DIR)/logs
VIEWS_ODB     = $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     = $(FLOW_RESULTS)/6_final.gds
VIEWS_SPEF    = $(FLOW_RESULTS)/6_final.spef
VIEWS_THREADS = $(FLOW_THREADS)
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# Corners and their libraries. The SRAM macros have only a typical view, which serves every corner.
VIEWS_CORNERS = SS TT FF
VIEWS_LIBS_SS = $(SLOW_LIBS)
VIEWS_LIBS_TT = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*)) \
                $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
VIEWS_LIBS_FF = $(FAST_LIBS)

VIEWS_LEF     = $(VIEWS_DIR)/$(FLOW_DESIGN).lef
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).lib)
VIEWS_SPEFS   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).spef)
VIEWS_FILES   = $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.gds .lef .v _func.sdc _shift.sdc) $(VIEWS_LIBERTY) $(VIEWS_SPEFS)
VIEWS_SUMS    = $(VIEWS_DIR)/$(FLOW_DESIGN).md5

# One session of flow/views.tcl: $(1) step, $(2) corner, $(3) mode, $(4) log name. A failed session
# is listed and the next one still runs, so that one build shows every missing view.
define views_session
	@echo "views: $(4)"
	@VIEWS_STEP=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(VIEWS_LIBS_$(2))" \
	  MODE_NAME=$(3) MODE_SDC="$(if $(filter shift,$(3)),$(SHIFT_SDC),$(FUNC_SDC))" \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$(VIEWS_DIR) \
	  VIEWS_LEF=$(VIEWS_LEF) VIEWS_LIBERTY="$(VIEWS_LIBERTY)" VIEWS_NETLIST=$(VIEWS_DIR)/$(FLOW_DESIGN).v \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/$(4).log 2>&1 || \
	  { grep -E "^(Error|\[ERROR|views: FAIL)" $(VIEWS_LOGS)/$(4).log; echo "views: $(4) failed, see $(VIEWS_LOGS)/$(4).log"; \
	    echo $(4) >> $(VIEWS_LOGS)/failed; }
endef

.PHONY: views views-commit views-bad

# The timing models are written in a session per corner with only that corner's libraries loaded,
# because a session with several corners gives the fast model the slow clock-to-output. The kit's
# extraction rules hold one RC corner, and sign-off times every corner on that one extraction, so
# the flow's SPEF is copied once per corner name.
views: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_LOGS)
	@rm -f $(VIEWS_FILES) $(VIEWS_SUMS) $(VIEWS_LOGS)/failed
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(FLOW_DESIGN).gds || echo gds >> $(VIEWS_LOGS)/failed
	for spef in $(VIEWS_SPEFS); do cp $(VIEWS_SPEF) $$spef || { echo spef >> $(VIEWS_LOGS)/failed; break; }; done
	$(call views_session,layout,,,layout)
	$(call views_session,model,SS,func,model_SS)
	$(call views_session,model,TT,func,model_TT)
	$(call views_session,model,FF,func,model_FF)
	$(call views_session,sdc,SS,func,sdc_func)
	$(call views_session,sdc,SS,shift,sdc_shift)
	$(call views_session,insertion,SS,shift,insertion_shift_SS)
	$(call views_session,insertion,TT,shift,insertion_shift_TT)
	$(call views_session,insertion,FF,shift,insertion_shift_FF)
	$(call views_session,check,,,check)
	@missing=0; for file in $(VIEWS_FILES); do \
	  if [ -s $$file ]; then printf "%12d  %s\n" $$(stat -c %s $$file) $$file; \
	  else echo "views: $$file is missing or empty"; missing=1; fi; \
	done; \
	if [ -s $(VIEWS_LOGS)/failed ]; then echo "views: failed: $$(tr '\n' ' ' < $(VIEWS_LOGS)/failed)"; missing=1; fi; \
	[ $$missing -eq 0 ] || exit 1
	@cd $(VIEWS_DIR) && md5sum $(notdir $(VIEWS_FILES)) > $(notdir $(VIEWS_SUMS))
	@echo "views: every view written and checked, sums in $(VIEWS_SUMS)"

# Copy the committed views from one complete build, whose sums must still hold, and regenerate the
# pin and insertion tables of the integration notes from the copied views, naming the run
# (VIEWS_RUN) that they come from
VIEWS_COMMITTED = $(VIEWS_LEF) $(VIEWS_LIBERTY)

views-commit:
	@[ -n "$(VIEWS_RUN)" ] || { echo "views-commit: name the run of the database, as in VIEWS_RUN=r05"; exit 1; }
	cd $(VIEWS_DIR) && md5sum --check --quiet $(notdir $(VIEWS_SUMS))
	@mkdir -p views
	cp $(VIEWS_COMMITTED) views/
	python3 scripts/views_tables.py --run $(VIEWS_RUN) --lef views/$(FLOW_DESIGN).lef --document doc/integration.rst \
	  --liberty $(addprefix views/,$(notdir $(VIEWS_LIBERTY))) \
	  --model-logs $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/model_$(corner).log)

# The views check shown failing on damaged copies: the notch closed on M3, rx_clk0 left out, the
# VSS straps moved from M8 to M7, a filler cell in the netlist, the SS model cut short and scan
# chain 3 cut at its input in the database
VIEWS_BAD = $(VIEWS_LOGS)/bad

views-bad:
	@mkdir -p $(VIEWS_BAD)
	awk '/^  SIZE / { size = $$2 } \
	     /^  OBS/ { obstructions = 1 } \
	     /^  PIN rx_clk0$$/ { skip = 1 } \
	     /^  PIN VSS$$/ { supply = 1 } \
	     supply && /LAYER M8 ;/ { sub("M8", "M7") } \
	     /^  END VSS$$/ { supply = 0 } \
	     !skip { print } \
	     obstructions && /^    LAYER M3 ;/ { print "     RECT  0 0 " size " " size " ;" } \
	     /^  END rx_clk0$$/ { skip = 0 }' $(VIEWS_LEF) > $(VIEWS_BAD)/$(FLOW_DESIGN).lef
	sed 's/^endmodule/ FILLERxp5_ASAP7_75t_R FILLER_extra ();\nendmodule/' $(VIEWS_DIR)/$(FLOW_DESIGN).v > $(VIEWS_BAD)/$(FLOW_DESIGN).v
	printf '%s\n' 'read_db $(VIEWS_ODB)' \
	  'foreach iterm [[[[ord::get_db_block] findBTerm {scan_in[3]}] getNet] getITerms] { $$iterm disconnect }' \
	  'write_db $(VIEWS_BAD)/$(FLOW_DESIGN).odb' > $(VIEWS_BAD)/cut_chain.tcl
	$(VIEWS_OPENROAD) $(VIEWS_BAD)/cut_chain.tcl > $(VIEWS_BAD)/cut_chain.log 2>&1
	head -c $$(( $$(stat -c %s $(VIEWS_DIR)/$(FLOW_DESIGN)_SS.lib) / 2 )) $(VIEWS_DIR)/$(FLOW_DESIGN)_SS.lib > $(VIEWS_BAD)/$(FLOW_DESIGN)_SS.lib
	@if VIEWS_STEP=check VIEWS_ODB=$(VIEWS_BAD)/$(FLOW_DESIGN).odb VIEWS_OUT=$(VIEWS_BAD) VIEWS_LEF=$(VIEWS_BAD)/$(FLOW_DESIGN).lef \
	  VIEWS_NETLIST=$(VIEWS_BAD)/$(FLOW_DESIGN).v VIEWS_LIBERTY="$(VIEWS_BAD)/$(FLOW_DESIGN)_SS.lib $(wordlist 2,3,$(VIEWS_LIBERTY))" \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_BAD)/check.log 2>&1; then \
	  cat $(VIEWS_BAD)/check.log; echo "views-bad: the damaged views passed"; exit 1; fi
	@grep -E "^views: (FAIL|outline|obstruction layers|supply pin|netlist)" $(VIEWS_BAD)/check.log
	@grep -q "pin rx_clk0 is missing" $(VIEWS_BAD)/check.log && \
	  grep -q "scan chain 3 has 0 next stages" $(VIEWS_BAD)/check.log && \
	  grep -q "the netlist has .* with 1 filler, tap or decap" $(VIEWS_BAD)/check.log && \
	  grep -q "obstruction on M3 .* reaches outside the L" $(VIEWS_BAD)/check.log && \
	  grep -q "supply pin VSS does not give exactly" $(VIEWS_BAD)/check.log && \
	  grep -q "$(FLOW_DESIGN)_SS.lib does not read" $(VIEWS_BAD)/check.log
	@echo "views-bad: the check failed on every damaged view, as it must"
	@rm -f $(VIEWS_BAD)/$(FLOW_DESIGN).odb
