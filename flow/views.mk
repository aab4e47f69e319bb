# Hand-off views

# Views of the routed block. The timing models are written in a session per corner with
# only that corner's Liberty loaded, because a session with both corners gives the fast model the
# slow clock-to-output. The flow extracts a single RC corner, so its SPEF serves both corners.
VIEWS_DIR   = $(FLOW_WORK)/views
VIEWS_ODB   = $(FLOW_RESULTS)/6_final.odb
VIEWS_SPEF  = $(FLOW_RESULTS)/6_final.spef
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(FLOW_DESIGN),.gds .lef .v .spef _slow.lib _fast.lib _func.sdc _shift.sdc)

# One session of flow/views.tcl: $(1) step, $(2) corner, $(3) mode, $(4) log name
define views_session
	@echo "views: $(4)"
	@VIEWS_STEP=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(if $(filter fast,$(2)),$(FAST_LIBS),$(SLOW_LIBS))" \
	  MODE_NAME=$(3) MODE_SDC="$(if $(filter shift,$(3)),$(SHIFT_SDC),$(FUNC_SDC))" \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_OUT=$(VIEWS_DIR) \
	  $(FLOW_OPENROAD) flow/views.tcl > $(FLOW_WORK)/views_$(4).log 2>&1 || \
	  { grep -E "^(Error|\[ERROR)" $(FLOW_WORK)/views_$(4).log; echo "views: $(4) failed, see $(FLOW_WORK)/views_$(4).log"; exit 1; }
endef

.PHONY: views

views: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_FILES)
	cp $< $(VIEWS_DIR)/$(FLOW_DESIGN).gds
	cp $(VIEWS_SPEF) $(VIEWS_DIR)/$(FLOW_DESIGN).spef
	$(call views_session,layout,slow,func,layout)
	$(call views_session,model,slow,func,model_slow)
	$(call views_session,model,fast,func,model_fast)
	$(call views_session,sdc,slow,func,sdc_func)
	$(call views_session,sdc,slow,shift,sdc_shift)
	@missing=0; for file in $(VIEWS_FILES); do \
	  if [ -s $$file ]; then printf "%12d  %s\n" $$(stat -c %s $$file) $$file; \
	  else echo "views: $$file is missing or empty"; missing=1; fi; \
	done; exit $$missing
