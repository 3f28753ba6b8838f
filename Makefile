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
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# HAND-OFF VIEWS
# One session per corner, so that each timing view has its own corner's delays.
$(BUILD)/flow/erica_pb.lef: $(BUILD)/flow/final.odb flow/views.tcl flow/erica_pb.sdc
	$(call run_backend,views,7_views_slow,VIEW_CORNER=slow)
	$(call run_backend,views,7_views_fast,VIEW_CORNER=fast)

.PHONY: views
views: $(BUILD)/flow/erica_pb.lef

# FULL SIGN-OFF
# Every stage from synthesis is redone where its inputs changed. The own checks run whatever
# the verdict, and make fails on SIGNOFF FAIL or ERROR, or on a failed own check.
signoff: finish views
	status=0; signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full || status=$$?; \
	own=0; $(MAKE) own-checks || own=$$?; \
	exit $$(( status ? status : own ))
