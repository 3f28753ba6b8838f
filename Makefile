SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF_CONFIG := signoff/erica_pb.toml
PLACED_DB := $(BUILD)/flow/3_place.odb
FINAL_VERILOG := $(BUILD)/flow/final.v
CHAIN_LIST := $(BUILD)/flow/scan_chains.txt

-include flow/synth.mk
-include flow/flow.mk
-include flow/backend.mk
-include model/model.mk

.PHONY: help test function early own-checks signoff

help:
	@echo "make test       CI: function checks, own checks, flow through global placement, early sign-off, floorplan check"
	@echo "make function   sign-off's lock, design, bench, coverage and mutants checks"
	@echo "make place      synthesis and the physical stages through global placement"
	@echo "make signoff    rebuild to GDS, run the whole sign-off and the project's own checks"
	@echo "make model      Murphi models of the handle life cycle (outside CI)"

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# EARLY SIGN-OFF ON THE PLACED DESIGN
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out $(BUILD)/signoff/early

# OWN CHECKS ON BAD INPUTS
# Each of the project's own checks must pass on a good case and fail on a bad one. The layout
# check also runs on the placed database, and on a copy of it that tests/cases/final_layout_bad.tcl
# spoils.
.PHONY: test-own-checks
test-own-checks: $(PLACED_DB) $(CELL_LIST_DIR)/dont_use.txt
	scripts/scan_shift.sh tests/cases/scan_one_flop_chains.v tests/cases/scan_one_flop_chains.txt $(BUILD)/checks/scan_good
	scripts/scan_shift.sh tests/cases/scan_clock_tree.v tests/cases/scan_clock_tree.txt $(BUILD)/checks/scan_clock_tree
	if scripts/scan_shift.sh tests/cases/scan_bypassed_chain.v tests/cases/scan_one_flop_chains.txt $(BUILD)/checks/scan_bad; then \
	    echo "FAIL: the scan check passed on a bypassed chain"; exit 1; fi
	if scripts/reset_xcheck.sh tests/cases/xcheck_unreset_ready.v $(BUILD)/checks/xcheck_bad; then \
	    echo "FAIL: the reset check passed on an unreset ready"; exit 1; fi
	$(CHECK_FLOORPLAN) tests/cases/final_layout_good.json --routed
	$(call expect_failure,$(CHECK_FLOORPLAN) tests/cases/final_layout_bad.json --routed,final_layout_bad,\
		routing:.signal.nets.use.M8 routing:.signal.nets.use.M9 scan:.chain.2.in.the.layout.differs \
		scan:.chain.5.does.not.end.alone)
	$(call expect_failure,$(CHECK_FLOORPLAN) tests/cases/floorplan_good.json --routed,final_layout_unrouted,\
		routing:.the.layout.has.no.signal.wires)
	mkdir -p $(BUILD)/checks
	$(BACKEND_ENV) NUM_CORES=4 CHECK_DB=$(PLACED_DB) CHAIN_LIST=$(CHAIN_LIST) CHECK_REPORT=$(BUILD)/checks/placed_layout.json \
	  openroad -exit -no_init -threads 4 -log $(BUILD)/checks/placed_layout.log flow/final_checks.tcl
	$(CHECK_FLOORPLAN) $(BUILD)/checks/placed_layout.json
	$(BACKEND_ENV) GOOD_DB=$(PLACED_DB) CHAIN_LIST=$(CHAIN_LIST) BAD_DB=$(BUILD)/checks/spoiled_layout.odb \
	  openroad -exit -no_init -log $(BUILD)/checks/spoiled_layout_write.log tests/cases/final_layout_bad.tcl
	$(BACKEND_ENV) NUM_CORES=4 CHECK_DB=$(BUILD)/checks/spoiled_layout.odb CHAIN_LIST=$(CHAIN_LIST) \
	  CHECK_REPORT=$(BUILD)/checks/spoiled_layout.json \
	  openroad -exit -no_init -threads 4 -log $(BUILD)/checks/spoiled_layout.log flow/final_checks.tcl
	$(call expect_failure,$(CHECK_FLOORPLAN) $(BUILD)/checks/spoiled_layout.json --routed,spoiled_layout,\
		macros:.bank.column.A.*facing.west pins:.wr_valid.is.on.the.east pins:.east.order \
		routing:.signal.nets.use.M8 routing:.signal.nets.use.M9 scan:.chain.3.in.the.layout.differs \
		scan:.*in.no.chain)
	$(call expect_failure,$(BACKEND_ENV) NUM_CORES=4 TARGETS_DB=$(PLACED_DB) TARGETS_SPEF=$(BUILD)/checks/none.spef \
	  TARGETS_REPORT=$(BUILD)/checks/clock_targets_placed.rpt openroad -exit -no_init -threads 4 scripts/clock_targets.tcl,clock_targets_unrouted,\
		has.no.detailed.routing)
	@echo "own checks fail on their bad inputs"

# CI
test: function test-checks test-own-checks early check-floorplan

# OWN CHECKS ON THE FINAL NETLIST AND LAYOUT
# Every check runs even when one before it fails, so that one sign-off run reports them all.
own-checks:
	@failed=""; mkdir -p $(BUILD)/checks; \
	scripts/reset_xcheck.sh $(FINAL_VERILOG) $(BUILD)/checks/xcheck || failed="$$failed reset"; \
	scripts/scan_shift.sh $(FINAL_VERILOG) $(CHAIN_LIST) $(BUILD)/checks/scan || failed="$$failed scan"; \
	$(MAKE) check-cell-list FINAL_NETLIST=$(FINAL_VERILOG) || failed="$$failed cell-list"; \
	$(BACKEND_ENV) NUM_CORES=4 CHECK_DB=$(BUILD)/flow/final.odb CHAIN_LIST=$(CHAIN_LIST) \
	  CHECK_REPORT=$(BUILD)/checks/final_layout.json \
	  openroad -exit -no_init -threads 4 -log $(BUILD)/checks/final_layout.log flow/final_checks.tcl \
	  && $(CHECK_FLOORPLAN) $(BUILD)/checks/final_layout.json --routed \
	       $(addprefix --settings ,flow/config.mk $(FLOORPLAN_SETTINGS)) \
	  || failed="$$failed layout"; \
	$(MAKE) check-abstract || failed="$$failed abstract"; \
	$(MAKE) clock-targets || failed="$$failed clock-targets"; \
	$(MAKE) test-handoff-checks || failed="$$failed handoff-bad-inputs"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# HAND-OFF VIEWS
# One session per corner, so that each timing view has its own corner's delays, and
# one per mode for the standalone constraints, which read the slow session's SPEF.
VIEWS_DIR := $(BUILD)/views
VIEW_THREADS := 4

define run_views
@mkdir -p $(FLOW_RESULTS)/logs
$(BACKEND_ENV) VIEWS_DIR=$(VIEWS_DIR) $(2) openroad -exit -no_init -threads $(VIEW_THREADS) \
  -log $(FLOW_RESULTS)/logs/$(1).log flow/views.tcl || { rm -f $@; exit 1; }
endef

$(VIEWS_DIR)/erica_pb_slow.lib: $(BUILD)/flow/final.odb flow/views.tcl flow/erica_pb.sdc
	$(call run_views,7_views_slow,VIEW_CORNER=slow)

$(VIEWS_DIR)/erica_pb_fast.lib: $(BUILD)/flow/final.odb flow/views.tcl flow/erica_pb.sdc
	$(call run_views,7_views_fast,VIEW_CORNER=fast)

$(VIEWS_DIR)/erica_pb_%.sdc: $(VIEWS_DIR)/erica_pb_slow.lib scripts/check_standalone_sdc.tcl
	$(call run_views,7_views_$*_sdc,VIEW_MODE=$*)
	tclsh scripts/check_standalone_sdc.tcl $@ || { rm -f $@; exit 1; }

.PHONY: views
views: $(VIEWS_DIR)/erica_pb_slow.lib $(VIEWS_DIR)/erica_pb_fast.lib \
       $(VIEWS_DIR)/erica_pb_func.sdc $(VIEWS_DIR)/erica_pb_shift.sdc

# ABSTRACT AGAINST THE BLOCK
# The block's port timing on its SPEF and the abstract's, both at zero port delays
# in functional mode, compared port by port at each corner.
ABSTRACT_CHECKS := $(BUILD)/checks/abstract
abstract_libs = CORNER_LIBS='$(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))' ABSTRACT_SDC=$(VIEWS_DIR)/erica_pb_func.sdc
ABSTRACT_PAIRS = $(foreach corner,slow fast,$(corner):$(ABSTRACT_CHECKS)/block_$(corner).tsv:$(ABSTRACT_CHECKS)/abstract_$(corner).tsv)

$(ABSTRACT_CHECKS)/block_%.tsv: $(BUILD)/flow/final.odb $(VIEWS_DIR)/erica_pb_%.lib $(VIEWS_DIR)/erica_pb_func.sdc \
                                scripts/abstract_timing.tcl
	@mkdir -p $(@D)
	$(call abstract_libs,$*) ABSTRACT_SIDE=block ABSTRACT_DB=$(BUILD)/flow/final.odb \
	  ABSTRACT_SPEF=$(VIEWS_DIR)/erica_pb_$*.spef ABSTRACT_OUT=$@ \
	  openroad -exit -no_init -threads $(VIEW_THREADS) -log $(@D)/block_$*.log scripts/abstract_timing.tcl
	test -s $@

$(ABSTRACT_CHECKS)/abstract_%.tsv: $(VIEWS_DIR)/erica_pb_%.lib $(VIEWS_DIR)/erica_pb_func.sdc scripts/abstract_timing.tcl
	@mkdir -p $(@D)
	$(call abstract_libs,$*) ABSTRACT_SIDE=abstract ABSTRACT_LIB=$< ABSTRACT_OUT=$@ \
	  sta -no_init -exit scripts/abstract_timing.tcl > $(@D)/abstract_$*.log 2>&1
	test -s $@

# CLOCK TREE TARGETS
# The group spread and the match loop skew of doc/spec.rst (Clock tree targets) at SS on the
# hand-off SPEF. The report gives each figure against its target, and a miss stays in signoff/pending.
CLOCK_TARGETS := $(BUILD)/checks/clock_targets.rpt
.PHONY: clock-targets
clock-targets: $(CLOCK_TARGETS)

$(CLOCK_TARGETS): $(BUILD)/flow/final.odb $(VIEWS_DIR)/erica_pb_slow.lib scripts/clock_targets.tcl flow/loop.tcl flow/erica_pb.sdc
	@mkdir -p $(@D)
	$(BACKEND_ENV) NUM_CORES=4 TARGETS_DB=$(BUILD)/flow/final.odb TARGETS_SPEF=$(VIEWS_DIR)/erica_pb_slow.spef TARGETS_REPORT=$@ \
	  openroad -exit -no_init -threads 4 -log $(@D)/clock_targets.log scripts/clock_targets.tcl || { rm -f $@; exit 1; }
	test -s $@

.PHONY: check-abstract test-handoff-checks handoff-docs
check-abstract: $(foreach side,block abstract,$(foreach corner,slow fast,$(ABSTRACT_CHECKS)/$(side)_$(corner).tsv))
	python3 scripts/check_abstract.py --table $(ABSTRACT_CHECKS)/abstract_timing.rst $(ABSTRACT_PAIRS)

# The abstract check must fail on a view whose setup and clock to output were moved,
# the pin table on a database with read data out of order and a write pin on the east,
# and the standalone SDC check on the committed SDC, which needs the sign-off's Tcl.
test-handoff-checks: $(ABSTRACT_CHECKS)/block_slow.tsv $(VIEWS_DIR)/erica_pb_slow.lib $(BUILD)/flow/final.odb
	tclsh tests/cases/abstract_spoiled.tcl $(VIEWS_DIR)/erica_pb_slow.lib $(ABSTRACT_CHECKS)/spoiled_slow.lib
	$(call abstract_libs,slow) ABSTRACT_SIDE=abstract ABSTRACT_LIB=$(ABSTRACT_CHECKS)/spoiled_slow.lib \
	  ABSTRACT_OUT=$(ABSTRACT_CHECKS)/spoiled_slow.tsv \
	  sta -no_init -exit scripts/abstract_timing.tcl > $(ABSTRACT_CHECKS)/spoiled_slow.log 2>&1
	test -s $(ABSTRACT_CHECKS)/spoiled_slow.tsv
	$(call expect_failure,python3 scripts/check_abstract.py \
	    slow:$(ABSTRACT_CHECKS)/block_slow.tsv:$(ABSTRACT_CHECKS)/spoiled_slow.tsv,abstract_spoiled,\
		FAIL.slow:.wr_valid.setup FAIL.slow:.rd3_resp_valid.clock.to.output)
	GOOD_DB=$(BUILD)/flow/final.odb BAD_DB=$(BUILD)/checks/pin_order_bad.odb \
	  openroad -exit -no_init -threads 1 -log $(BUILD)/checks/pin_order_bad_write.log tests/cases/pin_order_bad.tcl
	$(call expect_failure,env PIN_DB=$(BUILD)/checks/pin_order_bad.odb PIN_TABLE=$(BUILD)/checks/pin_order_bad.csv \
	    openroad -exit -no_init -threads 1 scripts/pin_order.tcl,pin_order_bad,\
		wr_valid.is.on.the.east.edge rd0_resp_cell.0..lies.south.of.a.pin.of.read.port.3)
	rm -f $(BUILD)/checks/pin_order_bad.odb
	$(call expect_failure,tclsh scripts/check_standalone_sdc.tcl flow/erica_pb.sdc,standalone_sdc_bad,\
		refers.to./opt/signoff refers.to.SIGNOFF_MODE is.not.a.plain.SDC.command)

# HAND-OFF DOCUMENTS
# The pin table, the cell list figures, the abstract table and the integration figures
# in doc/ are generated from the final database, its views and the full sign-off
# report. FIGURES_RUN names the run they come from, for example FIGURES_RUN="run 06".
# The abstract table is written before the comparison can fail.
SIGNOFF_REPORT ?= $(BUILD)/signoff/full/report.json

handoff-docs: $(BUILD)/flow/final.odb $(CELL_LIST_DIR)/dont_use.txt \
              $(foreach side,block abstract,$(foreach corner,slow fast,$(ABSTRACT_CHECKS)/$(side)_$(corner).tsv))
	test -n "$(FIGURES_RUN)" || { echo "handoff-docs: give FIGURES_RUN, the run that the figures come from"; exit 1; }
	@mkdir -p $(BUILD)/checks
	PIN_DB=$(BUILD)/flow/final.odb PIN_TABLE=doc/pin_order.csv PIN_RUN="$(FIGURES_RUN)" \
	  openroad -exit -no_init -threads 1 -log $(BUILD)/checks/pin_order.log scripts/pin_order.tcl
	python3 scripts/integration_figures.py --report $(SIGNOFF_REPORT) --summary $(BUILD)/flow/reports/final_summary.rpt \
	  --chains $(CHAIN_LIST) --pins doc/pin_order.csv --run "$(FIGURES_RUN)" --table doc/integration_figures.rst
	$(CHECK_CELLS) $(FINAL_VERILOG) > $(BUILD)/checks/cell_list_final.txt || true
	python3 scripts/cell_list_figures.py $(CELL_LIST_DIR)/cells.tsv $(BUILD)/checks/cell_list_final.txt \
	  --run "$(FIGURES_RUN)" --table doc/cell_list_figures.rst
	python3 scripts/check_abstract.py --table doc/abstract_timing.rst --run "$(FIGURES_RUN)" $(ABSTRACT_PAIRS)

# FULL SIGN-OFF
# Every stage from synthesis is redone where its inputs changed. The own checks run whatever
# the verdict, and make fails on SIGNOFF FAIL or ERROR, or on a failed own check.
signoff: finish views
	status=0; signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full || status=$$?; \
	own=0; $(MAKE) own-checks || own=$$?; \
	exit $$(( status ? status : own ))
