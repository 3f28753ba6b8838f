# BACK END AFTER GLOBAL PLACEMENT
BACKEND_THREADS := 8

# The ECO stage repairs the routed database on extracted parasitics. With ECO_REROUTE = 1 it first
# makes the edits that need new wires (flow/eco_edit.tcl: a clock buffer for a late port register,
# slew, setup and hold repair) and routes the block again on its guides (flow/eco_route.tcl). It
# then chooses threshold swaps (flow/eco.tcl, flow/eco_hold.tcl at FF and TT alone, and
# flow/eco_setup.tcl at SS alone) and makes them (flow/eco_apply.tcl), which needs no new routing. Set ECO to 0
# to finish from the routed database.
ECO_REROUTE ?= 1
ECO ?= 1

# Set to 1 to route a design whose timing at global route is not near closure, to measure it
ROUTE_MISSED_TIMING ?= 0

BACKEND_ENV = RESULTS_DIR=$(FLOW_RESULTS) PLATFORM_DIR=$(ASAP7_DIR) NUM_CORES=$(BACKEND_THREADS) \
              TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
              SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
              DONT_USE_LIST=$(DONT_USE_LIST) SDC_FILE=$(FLOW_SDC) \
              MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

# A failed stage leaves no database behind, so that make never takes it as done
define run_backend
@mkdir -p $(FLOW_RESULTS)/logs $(FLOW_RESULTS)/reports
$(BACKEND_ENV) $(3) openroad -exit -no_init -threads $(BACKEND_THREADS) \
  -log $(FLOW_RESULTS)/logs/$(2).log flow/$(1).tcl || { rm -f $@; exit 1; }
endef

# A stamp hashes the stage's files, the stamp of the stage before and its settings, and
# keeps its date while that hash stays the same
define backend_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: cts route eco finish report backend-stamps-force
backend-stamps-force:

# CLOCK TREES AND REPAIR
$(STAMPS)/cts.sha256: $(STAMPS)/place.sha256 $(DONT_USE_LIST) backend-stamps-force
	$(call backend_stamp,$(STAMPS)/place.sha256 flow/cts.tcl flow/wire_rc.tcl flow/report.tcl $(FLOW_SDC) $(DONT_USE_LIST),$(SLOW_LIBS) $(FAST_LIBS))

$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha256 | $(FLOW_RESULTS)/3_place.odb
	$(call run_backend,cts,4_cts)
	$(call run_backend,report,4_cts_report,REPORT_STAGE=4_cts)

cts: $(FLOW_RESULTS)/4_cts.odb

# ROUTING
$(STAMPS)/route.sha256: $(STAMPS)/cts.sha256 backend-stamps-force
	$(call backend_stamp,$(STAMPS)/cts.sha256 flow/route.tcl,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_MISSED_TIMING))

$(FLOW_RESULTS)/5_2_route.odb: $(STAMPS)/route.sha256 | $(FLOW_RESULTS)/4_cts.odb
	$(call run_backend,route,5_route,ROUTE_MISSED_TIMING=$(ROUTE_MISSED_TIMING))

route: $(FLOW_RESULTS)/5_2_route.odb

# ECO ON THE ROUTED DATABASE
ECO_INPUT := $(if $(filter 1,$(ECO_REROUTE)),5_3_eco_route,5_2_route)

$(STAMPS)/eco.sha256: $(STAMPS)/route.sha256 backend-stamps-force
	$(call backend_stamp,$(STAMPS)/route.sha256 flow/eco_edit.tcl flow/eco_route.tcl flow/eco.tcl flow/eco_setup.tcl flow/eco_hold.tcl flow/eco_apply.tcl,$(SLOW_LIBS) $(FAST_LIBS) ECO_REROUTE=$(ECO_REROUTE))

$(FLOW_RESULTS)/5_3_eco.odb: $(STAMPS)/eco.sha256 | $(FLOW_RESULTS)/5_2_route.odb
ifeq ($(ECO_REROUTE),1)
	$(call run_backend,eco_edit,5_3_eco_edit)
	$(call run_backend,eco_route,5_3_eco_route)
endif
	$(call run_backend,eco,5_3_eco,ECO_INPUT=$(ECO_INPUT))
	$(call run_backend,eco_hold,5_3_eco_hold_fast,ECO_INPUT=$(ECO_INPUT) ECO_HOLD_CORNER=fast)
	$(call run_backend,eco_hold,5_3_eco_hold_typical,ECO_INPUT=$(ECO_INPUT) ECO_HOLD_CORNER=typical)
	$(call run_backend,eco_setup,5_3_eco_setup_slow,ECO_INPUT=$(ECO_INPUT))
	$(call run_backend,eco_apply,5_3_eco_apply,ECO_INPUT=$(ECO_INPUT))

eco: $(FLOW_RESULTS)/5_3_eco.odb

# FILL, FINAL DATABASE, GDS AND REPORTS
FINISH_FROM := $(if $(filter 1,$(ECO)),eco,route)
FINISH_INPUT := $(if $(filter 1,$(ECO)),5_3_eco,5_2_route)

$(STAMPS)/finish.sha256: $(STAMPS)/$(FINISH_FROM).sha256 backend-stamps-force
	$(call backend_stamp,$(STAMPS)/$(FINISH_FROM).sha256 flow/finish.tcl flow/report.tcl $(TECH_LEF) $(CELL_LEFS),ECO=$(ECO))

$(FLOW_RESULTS)/final.odb: $(STAMPS)/finish.sha256 | $(FLOW_RESULTS)/$(FINISH_INPUT).odb
	$(call run_backend,finish,6_finish,FINISH_INPUT=$(FINISH_INPUT) FLOW_HOME=$(FLOW_HOME))
	$(call run_backend,report,6_report,REPORT_STAGE=final)

finish: $(FLOW_RESULTS)/final.odb

report: $(FLOW_RESULTS)/final.odb
	$(call run_backend,report,6_report,REPORT_STAGE=final)
