SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_JOBS ?= 3
CI_LOGS := build/ci

-include flow/common.mk
-include flow/cone_engine.mk
-include flow/btag_top.mk

.PHONY: help ci function-cone_engine function-btag_top early-cone_engine early-btag_top \
  check-floorplan-cone_engine check-floorplan-btag_top check-chains-btag_top check-floorplan-fault

help:
	@echo "make ci                     the landing checks (the project's test command)"
	@echo "make engine-place           cone_engine through placement"
	@echo "make top-place              btag_top through placement"
	@echo "make function-NAME          signoff lock, design, bench, coverage and mutants of one level"

# FUNCTION
function-cone_engine function-btag_top:
	rm -rf $(CI_LOGS)/signoff_$(@:function-%=%)
	signoff run signoff/$(@:function-%=%).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(CI_LOGS)/signoff_$(@:function-%=%)

# CONSTRAINTS BEFORE ROUTING
# A folder left by an interrupted run makes signoff refuse it, so each run starts from none.
early-cone_engine: $(ENGINE_BUILD)/placed.odb
	rm -rf $(CI_LOGS)/early_cone_engine
	signoff run signoff/cone_engine.toml --early $(ENGINE_BUILD)/placed.odb --out $(CI_LOGS)/early_cone_engine

early-btag_top: $(TOP_BUILD)/floorplan.odb
	rm -rf $(CI_LOGS)/early_btag_top
	signoff run signoff/btag_top.toml --early $(TOP_BUILD)/floorplan.odb --out $(CI_LOGS)/early_btag_top

# FLOORPLAN AND SCAN TARGETS
check-floorplan-cone_engine: $(ENGINE_BUILD)/placed.odb
	LEVEL=cone_engine CHECK=floorplan ODB=$(ENGINE_BUILD)/floorplan.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	LEVEL=cone_engine CHECK=chains ODB=$(ENGINE_BUILD)/placed.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-btag_top: $(TOP_BUILD)/floorplan.odb
	LEVEL=btag_top CHECK=floorplan ODB=$(TOP_BUILD)/floorplan.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-chains-btag_top: $(TOP_BUILD)/placed.odb
	LEVEL=btag_top CHECK=chains ODB=$(TOP_BUILD)/placed.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must reject a floorplan whose west bank column faces the wrong way.
check-floorplan-fault: $(ENGINE_BUILD)/floorplan.odb
	mkdir -p $(CI_LOGS)
	SOURCE_ODB=$(ENGINE_BUILD)/floorplan.odb FAULT_ODB=$(CI_LOGS)/bad_floorplan.odb \
	  openroad -no_init -no_splash -exit tests/cases/turn_bank.tcl
	if LEVEL=cone_engine CHECK=floorplan ODB=$(CI_LOGS)/bad_floorplan.odb \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CI_LOGS)/bad_floorplan.log 2>&1; then \
	  echo "the floorplan check passed a turned bank"; exit 1; fi
	grep -q "FAIL macros/west_column" $(CI_LOGS)/bad_floorplan.log
	echo "the floorplan check rejects a turned bank"

# SCAN SHIFT AND FOUR-STATE SIMULATIONS
CHECKS := build/checks

.PHONY: scan-shift scan-shift-fault four-state four-state-fault

scan-shift: $(ENGINE_BUILD)/placed.odb $(TOP_BUILD)/placed.odb
	scripts/scan_shift.sh

four-state: $(ENGINE_BUILD)/synth.v $(TOP_BUILD)/synth.v
	scripts/four_state.sh

# The scan check must reject a chain one flop short and a chain cut in the middle, at both levels.
scan-shift-fault: $(ENGINE_BUILD)/placed.odb $(TOP_BUILD)/placed.odb
	mkdir -p $(CHECKS)/fault
	SOURCE_ODB=$(ENGINE_BUILD)/placed.odb FAULT_ODB=$(CHECKS)/fault/cone_engine.odb SKIP_CHAIN=5 CUT_CHAIN=17 \
	  openroad -no_init -no_splash -exit tests/cases/break_chains.tcl
	SOURCE_ODB=$(TOP_BUILD)/placed.odb FAULT_ODB=$(CHECKS)/fault/btag_top.odb SKIP_CHAIN=100 CUT_CHAIN=122 \
	  openroad -no_init -no_splash -exit tests/cases/break_chains.tcl
	if ENGINE_ODB=$(CHECKS)/fault/cone_engine.odb TOP_ODB=$(CHECKS)/fault/btag_top.odb WORK=$(CHECKS)/scan_shift_fault \
	  scripts/scan_shift.sh > $(CHECKS)/scan_shift_fault.log 2>&1; then \
	  echo "the scan check passed broken chains"; exit 1; fi
	grep -q "FAIL cone_engine chain 5: 229 flops, stitched with 230" $(CHECKS)/scan_shift_fault.log
	grep -q "FAIL cone_engine chain 17: pattern does not come out" $(CHECKS)/scan_shift_fault.log
	grep -q "FAIL btag_top chain 100: 265 flops, stitched with 266" $(CHECKS)/scan_shift_fault.log
	grep -q "FAIL btag_top chain 122: pattern does not come out" $(CHECKS)/scan_shift_fault.log
	echo "the scan check rejects broken chains"

# The four-state check must reject a run in which the core reset is never asserted.
four-state-fault: $(ENGINE_BUILD)/synth.v $(TOP_BUILD)/synth.v
	mkdir -p $(CHECKS)
	if STIMULUS=tests/cases/no_core_reset.args WORK=$(CHECKS)/four_state_fault \
	  scripts/four_state.sh > $(CHECKS)/four_state_fault.log 2>&1; then \
	  echo "the four-state check passed a run without the core reset"; exit 1; fi
	grep -q "FAIL trk_ready: unknown" $(CHECKS)/four_state_fault.log
	echo "the four-state check rejects a run without the core reset"

# LANDING CHECKS
ci:
	rm -rf $(CI_LOGS)
	scripts/run_steps.sh $(CI_LOGS)/steps \
	  'function_cone_engine&|$(MAKE) --no-print-directory function-cone_engine' \
	  'function_btag_top&|$(MAKE) --no-print-directory function-btag_top' \
	  'engine_place|$(MAKE) --no-print-directory engine-place' \
	  'engine_early|$(MAKE) --no-print-directory early-cone_engine' \
	  'engine_floorplan_check|$(MAKE) --no-print-directory check-floorplan-cone_engine' \
	  'floorplan_check_fault|$(MAKE) --no-print-directory check-floorplan-fault' \
	  'top_floorplan|$(MAKE) --no-print-directory engine-abstract top-floorplan' \
	  'top_early|$(MAKE) --no-print-directory early-btag_top' \
	  'top_floorplan_check|$(MAKE) --no-print-directory check-floorplan-btag_top' \
	  'four_state|$(MAKE) --no-print-directory four-state' \
	  'four_state_fault|$(MAKE) --no-print-directory four-state-fault'
