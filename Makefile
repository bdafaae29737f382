SHELL := /bin/bash
.DEFAULT_GOAL := help
SIGNOFF_JOBS ?= 3
CI_LOGS := build/ci

-include flow/common.mk
-include flow/cone_engine.mk
-include flow/btag_top.mk
-include flow/measure.mk
-include flow/handoff.mk

.PHONY: help ci function-cone_engine function-btag_top early-cone_engine early-btag_top \
  check-floorplan-cone_engine check-floorplan-btag_top check-chains-btag_top check-floorplan-fault

help:
	@echo "make ci                     the landing checks (the project's test command)"
	@echo "make engine-place           cone_engine through placement"
	@echo "make top-place              btag_top through placement"
	@echo "make function-NAME          signoff lock, design, bench, coverage and mutants of one level"
	@echo "make engine-final           cone_engine to GDS and its routed views"
	@echo "make top-final              btag_top to GDS, with the engine's GDS merged, and its views"
	@echo "make handoff                GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make check-handoff-sdc      the hand-off SDCs read alone in plain sta"
	@echo "make check-abstract         the engine LEF against its GDS and final database"
	@echo "make signoff                both levels to GDS, their sign-off runs and the flat timing"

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

# BUMP PATTERN
# The IR run's sources are generated from the top floorplan into signoff/btag_top.bumps.toml, which
# is committed. The check regenerates them and compares, and must reject a floorplan without engines.
.PHONY: bumps check-bumps check-bumps-fault

bumps: $(TOP_BUILD)/floorplan.odb
	ODB=$(TOP_BUILD)/floorplan.odb OUT=signoff/btag_top.bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl

check-bumps: $(TOP_BUILD)/floorplan.odb
	mkdir -p $(CHECKS)
	ODB=$(TOP_BUILD)/floorplan.odb OUT=$(CHECKS)/bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	cmp $(CHECKS)/bumps.toml signoff/btag_top.bumps.toml
	echo "the committed bump pattern matches the floorplan"

check-bumps-fault: $(ENGINE_BUILD)/floorplan.odb
	mkdir -p $(CHECKS)
	if ODB=$(ENGINE_BUILD)/floorplan.odb OUT=$(CHECKS)/bad_bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl > $(CHECKS)/bad_bumps.log 2>&1; then \
	  echo "the bump generator passed a floorplan without engines"; exit 1; fi
	grep -q "expected four engines" $(CHECKS)/bad_bumps.log
	echo "the bump generator rejects a floorplan without engines"

# HAND-OFF VIEWS
# GDS, LEF, Liberty and SPEF of each corner and netlist of both levels, and an SDC of each mode and
# corner with its port budgets written as plain figures, which any STA reads without the sign-off
# install that the sources need.
HANDOFF := build/handoff
.PHONY: handoff check-handoff-sdc check-handoff-sdc-fault

handoff: engine-final top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cone_engine $(HANDOFF)/btag_top
	cp $(ENGINE_BUILD)/final.gds $(HANDOFF)/cone_engine/cone_engine.gds
	cp $(ENGINE_BUILD)/views/cone_engine.lef $(ENGINE_BUILD)/views/cone_engine.v $(HANDOFF)/cone_engine/
	cp $(foreach corner,ss tt ff,$(ENGINE_BUILD)/views/cone_engine_$(corner).lib $(ENGINE_BUILD)/views/cone_engine_$(corner).spef) \
	  $(HANDOFF)/cone_engine/
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/btag_top/btag_top.gds
	cp $(TOP_BUILD)/views/btag_top.lef $(TOP_BUILD)/views/btag_top.v $(HANDOFF)/btag_top/
	cp $(foreach corner,ss tt ff,$(TOP_BUILD)/views/btag_top_$(corner).lib $(TOP_BUILD)/views/btag_top_$(corner).spef) \
	  $(HANDOFF)/btag_top/
	HANDOFF=$(HANDOFF) scripts/handoff_sdc.sh write
	ls -l $(HANDOFF)/*

# Each written SDC is read in a plain sta session with the hand-off netlist and SPEF, and must give
# the slack at every port that the source SDC gives in sign-off's setting.
check-handoff-sdc:
	HANDOFF=$(HANDOFF) scripts/handoff_sdc.sh check

# The check must reject the sources as the hand-off held them before, which need the sign-off install.
check-handoff-sdc-fault:
	rm -rf $(CHECKS)/handoff_sdc_fault
	for level in cone_engine btag_top; do \
	  mkdir -p $(CHECKS)/handoff_sdc_fault/sdc/$$level; \
	  cp constraints/$$level.func.sdc $(CHECKS)/handoff_sdc_fault/sdc/$$level/$$level.func.ss.sdc; \
	done
	if SDC_DIR=$(CHECKS)/handoff_sdc_fault/sdc WORK=$(CHECKS)/handoff_sdc_fault NATIVE=build/checks/handoff_sdc/native \
	  MODES=func CORNERS=SS scripts/handoff_sdc.sh check > $(CHECKS)/handoff_sdc_fault.log 2>&1; then \
	  echo "the hand-off SDC check passed the source SDCs"; exit 1; fi
	grep -q "^FAIL cone_engine func SS: Error: .*the SDC sources /opt/signoff/sdc.tcl" $(CHECKS)/handoff_sdc_fault.log
	grep -q "^FAIL btag_top func SS: Error: .*the SDC sources /opt/signoff/sdc.tcl" $(CHECKS)/handoff_sdc_fault.log
	echo "the hand-off SDC check rejects SDCs that need the sign-off install"

# LAYOUT PICTURES
# The routed levels' pictures in runs/ are made from their final databases.
.PHONY: layout-images

layout-images: $(ENGINE_BUILD)/final.odb $(TOP_BUILD)/final.odb
	ODB=$(ENGINE_BUILD)/final.odb IMAGE=runs/cone_engine_routed.png PYTHON_EXE=$(or $(PYTHON_EXE),python3) \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl
	ODB=$(TOP_BUILD)/final.odb IMAGE=runs/btag_top_routed.png PYTHON_EXE=$(or $(PYTHON_EXE),python3) \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl
	rm -f runs/cone_engine_routed.boxes runs/btag_top_routed.boxes

# SIGN-OFF
# Both levels from their sources to GDS and hand-off views, the sign-off run of the engine and then
# of the top, which needs the engine's whole run, and the project's own measurements. The engine's
# run goes on beside the top's layout (-k -j2). A failure in one step fails the target once the
# rest have run.
.PHONY: signoff signoff-cone_engine signoff-btag_top

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-cone_engine handoff || status=1; \
	$(MAKE) --no-print-directory signoff-btag_top || status=1; \
	$(MAKE) --no-print-directory -k flat-timing targets scan-shift four-state bus-routes clock-layers check-abstract check-views check-handoff-sdc || status=1; \
	exit $$status

# ROUTES OF THE ROUTED TOP
# bus-routes fails when a cluster-bus port net runs more than 1.15 times its straight distance
# plus 5 um; clock-layers reports the H-tree and upper clock nets by layer.
.PHONY: bus-routes clock-layers
bus-routes: $(TOP_BUILD)/final.odb
	mkdir -p $(CHECKS)
	openroad -python -no_splash -exit scripts/routes.py bus $(TOP_BUILD)/final.odb $(CHECKS)/bus_routes.txt

clock-layers: $(TOP_BUILD)/final.odb
	mkdir -p $(CHECKS)
	openroad -python -no_splash -exit scripts/routes.py clock $(TOP_BUILD)/final.odb $(CHECKS)/clock_layers.txt

signoff-cone_engine: engine-final
	rm -rf build/signoff/cone_engine
	signoff run signoff/cone_engine.toml -j $(SIGNOFF_JOBS) --record

signoff-btag_top: handoff
	rm -rf build/signoff/btag_top
	signoff run signoff/btag_top.toml -j $(SIGNOFF_JOBS) --record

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
	  'bumps|$(MAKE) --no-print-directory check-bumps' \
	  'bumps_fault|$(MAKE) --no-print-directory check-bumps-fault' \
	  'four_state|$(MAKE) --no-print-directory four-state' \
	  'four_state_fault|$(MAKE) --no-print-directory four-state-fault'
