# PHYSICAL STAGES THROUGH GLOBAL PLACEMENT
# Each stage reruns when the hash of its inputs changes, not their dates. A
# stage's stamp hashes its own script and inputs together with the stamp of
# the stage before, so a change restarts the flow from the stage it touches.

FLOW_RESULTS  ?= build/flow
SYNTH_NETLIST ?= $(FLOW_RESULTS)/erica_pb.synth.v
DONT_USE_LIST ?= $(FLOW_RESULTS)/cell_list/dont_use.txt
FLOW_SDC      ?= flow/erica_pb.sdc
RTL_FILES     ?= $(wildcard rtl/*.sv)
FLOW_THREADS  := 4

# Signals route on M2 to M7, and M8 and M9 carry only the supply mesh.
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
PLACE_DENSITY     := 0.50
FLOORPLAN_SETTINGS := flow/flow.mk

# LIBRARIES
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
TECH_LEF   := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(ASAP7_DIR)/lef/fakeram7_64x256.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
corner_libs = $(foreach vt,RVT LVT SLVT, \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
              $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
SLOW_LIBS  := $(call corner_libs,SS)
FAST_LIBS  := $(call corner_libs,FF)

STAGE_ENV = RESULTS_DIR=$(FLOW_RESULTS) PLATFORM_DIR=$(ASAP7_DIR) NUM_CORES=$(FLOW_THREADS) \
            TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
            SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
            SYNTH_NETLIST=$(SYNTH_NETLIST) DONT_USE_LIST=$(DONT_USE_LIST) \
            SDC_FILE=$(FLOW_SDC) RTL_FILES='$(RTL_FILES)' \
            PLACE_DENSITY=$(PLACE_DENSITY) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

define run_stage
@mkdir -p $(FLOW_RESULTS)/logs $(FLOW_RESULTS)/reports
$(STAGE_ENV) openroad -exit -no_init -threads $(FLOW_THREADS) \
  -log $(FLOW_RESULTS)/logs/$(1).log flow/$(1).tcl
endef

# The stamp keeps its date while the hash stays the same.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo '$(FLOW_THREADS) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)' >> $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

STAMPS := $(FLOW_RESULTS)/stamps

.PHONY: floorplan pins pdn scan place flow-stamps-force
flow-stamps-force:

# FLOORPLAN
$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) $(DONT_USE_LIST) flow-stamps-force
	$(call stamp,flow/floorplan.tcl $(SYNTH_NETLIST) $(DONT_USE_LIST) $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS))

$(FLOW_RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,floorplan)

floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb

# PINS
$(STAMPS)/pins.sha256: $(STAMPS)/floorplan.sha256 flow-stamps-force
	$(call stamp,$(STAMPS)/floorplan.sha256 flow/pins.tcl)

$(FLOW_RESULTS)/2_2_pins.odb: $(STAMPS)/pins.sha256 | $(FLOW_RESULTS)/2_1_floorplan.odb
	$(call run_stage,pins)

pins: $(FLOW_RESULTS)/2_2_pins.odb

# POWER GRID
$(STAMPS)/pdn.sha256: $(STAMPS)/pins.sha256 flow-stamps-force
	$(call stamp,$(STAMPS)/pins.sha256 flow/pdn.tcl)

$(FLOW_RESULTS)/2_3_pdn.odb: $(STAMPS)/pdn.sha256 | $(FLOW_RESULTS)/2_2_pins.odb
	$(call run_stage,pdn)

pdn: $(FLOW_RESULTS)/2_3_pdn.odb

# SCAN
$(STAMPS)/scan.sha256: $(STAMPS)/pdn.sha256 flow-stamps-force
	$(call stamp,$(STAMPS)/pdn.sha256 flow/scan.tcl $(RTL_FILES))

$(FLOW_RESULTS)/3_1_scan.odb: $(STAMPS)/scan.sha256 | $(FLOW_RESULTS)/2_3_pdn.odb
	$(call run_stage,scan)

scan: $(FLOW_RESULTS)/3_1_scan.odb

# PLACEMENT
$(STAMPS)/place.sha256: $(STAMPS)/scan.sha256 $(FLOW_SDC) flow-stamps-force
	$(call stamp,$(STAMPS)/scan.sha256 flow/place.tcl flow/wire_rc.tcl $(FLOW_SDC) $(FAST_LIBS))

$(FLOW_RESULTS)/3_place.odb: $(STAMPS)/place.sha256 | $(FLOW_RESULTS)/3_1_scan.odb
	$(call run_stage,place)

place: $(FLOW_RESULTS)/3_place.odb
