MEASURE := build/checks/flat
MEASURE_FAULT := $(MEASURE)/fault

.PHONY: flat-timing flat-timing-fault targets targets-fault

# FLAT TIMING
# The input paths default to the hand-off views in the scripts, and TOP_NETLIST, ENGINE_NETLIST,
# TOP_SPEF_SS, TOP_SPEF_FF, ENGINE_SPEF_SS and ENGINE_SPEF_FF replace them.
flat-timing: $(ENGINE_BUILD)/views/cone_engine.lef $(TOP_BUILD)/final.odb
	scripts/flat_timing.sh

# The check must reject a report with a garbled figure, a report that lacks a tap, a report
# without its worst paths, a tap spread over its limit unless it is pending, an engine view that
# reads hold better than flat timing, a cell inside an engine over its slew limit, a missing SPEF
# and an engine SPEF that lacks nets. A clean
# report must pass first, so that each rejection is the fault's own.
FLAT_CASES := clean garbled no_tap no_paths wide_taps optimistic_model slow_engine_input
flat_report = RUN_STA=0 MODES=func CORNERS=SS PENDING=$(2) WORK=$(MEASURE_FAULT)/timing_$(1) \
  scripts/flat_timing.sh > $(MEASURE_FAULT)/timing_$(1)$(3).log

flat-timing-fault: $(ENGINE_BUILD)/views/cone_engine.lef $(TOP_BUILD)/final.odb
	rm -rf $(MEASURE_FAULT)/timing_*
	for case in $(FLAT_CASES); do \
	  mkdir -p $(MEASURE_FAULT)/timing_$$case; \
	  cp tests/cases/flat_report.txt $(MEASURE_FAULT)/timing_$$case/func_SS.txt; \
	  cp tests/cases/flat_model_report.txt $(MEASURE_FAULT)/timing_$$case/model_func_SS.txt; \
	  cp tests/cases/flat_paths.txt $(MEASURE_FAULT)/timing_$$case/func_SS_paths.txt; \
	done
	$(call flat_report,clean,/dev/null)
	sed -i 's/^skew \(.*\)/skew \1 ps/' $(MEASURE_FAULT)/timing_garbled/func_SS.txt
	if $(call flat_report,garbled,/dev/null); then echo "the flat timing check passed a garbled report"; exit 1; fi
	grep -q "^FAIL func SS report: unparsed line: skew .* ps$$" $(MEASURE_FAULT)/timing_garbled.log
	sed -i '/^tap u_engine_se /d' $(MEASURE_FAULT)/timing_no_tap/func_SS.txt
	if $(call flat_report,no_tap,/dev/null); then echo "the flat timing check passed a report without a tap"; exit 1; fi
	grep -q "^FAIL func SS report: no tap of u_engine_se$$" $(MEASURE_FAULT)/timing_no_tap.log
	sed -i '/^Path Type: min$$/d' $(MEASURE_FAULT)/timing_no_paths/func_SS_paths.txt
	if $(call flat_report,no_paths,/dev/null); then echo "the flat timing check passed a report without paths"; exit 1; fi
	grep -q "^FAIL func SS report: .*func_SS_paths.txt lacks the worst setup or hold path$$" $(MEASURE_FAULT)/timing_no_paths.log
	sed -i -f tests/cases/wide_taps.sed $(MEASURE_FAULT)/timing_wide_taps/func_SS.txt
	if $(call flat_report,wide_taps,/dev/null); then echo "the flat timing check passed a tap spread of 26 ps"; exit 1; fi
	grep -q "^FAIL func SS flat_tap_spread: taps within 26.0 ps" $(MEASURE_FAULT)/timing_wide_taps.log
	$(call flat_report,wide_taps,tests/cases/pending_taps,_pending)
	grep -q "^OPEN func SS flat_tap_spread: taps within 26.0 ps" $(MEASURE_FAULT)/timing_wide_taps_pending.log
	sed -i -f tests/cases/optimistic_model.sed $(MEASURE_FAULT)/timing_optimistic_model/model_func_SS.txt
	if $(call flat_report,optimistic_model,/dev/null); then \
	  echo "the flat timing check passed an engine view 14 ps better than flat"; exit 1; fi
	grep -q "^FAIL func SS model_edges: the engine view reads at most 14.0 ps better" $(MEASURE_FAULT)/timing_optimistic_model.log
	sed -i -f tests/cases/slow_engine_input.sed $(MEASURE_FAULT)/timing_slow_engine_input/func_SS.txt
	if $(call flat_report,slow_engine_input,/dev/null); then \
	  echo "the flat timing check passed a cell inside an engine over its slew limit"; exit 1; fi
	grep -q "^FAIL func SS flat_slew: 1 pins over their cell's max slew, the worst u_engine_nw/hold3511/A (slack -406.2 ps)" \
	  $(MEASURE_FAULT)/timing_slow_engine_input.log
	if ENGINE_SPEF_FF=$(MEASURE_FAULT)/absent.spef MODES=func CORNERS=SS WORK=$(MEASURE_FAULT)/timing_absent \
	  scripts/flat_timing.sh > $(MEASURE_FAULT)/timing_absent.log; then \
	  echo "the flat timing check ran without an engine SPEF"; exit 1; fi
	grep -q "^FAIL inputs: $(MEASURE_FAULT)/absent.spef is missing or empty$$" $(MEASURE_FAULT)/timing_absent.log
	awk -f tests/cases/thin_spef.awk $${ENGINE_SPEF_SS:-$(ENGINE_BUILD)/views/cone_engine_ss.spef} \
	  > $(MEASURE_FAULT)/thin_engine_ss.spef
	if ENGINE_SPEF_SS=$(MEASURE_FAULT)/thin_engine_ss.spef MODES=func CORNERS=SS WORK=$(MEASURE_FAULT)/timing_thin \
	  scripts/flat_timing.sh > $(MEASURE_FAULT)/timing_thin.log; then \
	  echo "the flat timing check passed an engine SPEF without some of its nets"; exit 1; fi
	grep -q "^FAIL func SS parasitics: [0-9]* driven nets of u_engine_se have no parasitics" $(MEASURE_FAULT)/timing_thin.log
	echo "the flat timing check rejects every bad input"

# LAYOUT TARGETS
# ENGINE_FINAL_ODB, ENGINE_FLOORPLAN_ODB and TOP_FINAL_ODB replace the default databases.
targets: $(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/floorplan.odb $(TOP_BUILD)/final.odb
	scripts/targets.sh

# The check must reject an engine with hold buffers over the share, an engine of SLVT cells, an
# engine floorplan filled by those extra buffers, a west engine moved south so that its channel
# is 12.96 um wide, and a missing database.
targets-fault: $(ENGINE_BUILD)/final.odb $(ENGINE_BUILD)/floorplan.odb $(TOP_BUILD)/final.odb
	rm -rf $(MEASURE_FAULT)/targets_*
	mkdir -p $(MEASURE_FAULT)
	SOURCE_ODB=$${ENGINE_FINAL_ODB:-$(ENGINE_BUILD)/final.odb} FAULT_ODB=$(MEASURE_FAULT)/hold_engine.odb \
	  openroad -threads 1 -no_init -no_splash -exit tests/cases/add_hold_buffers.tcl > $(MEASURE_FAULT)/hold_engine.log
	if ENGINE_FINAL_ODB=$(MEASURE_FAULT)/hold_engine.odb PENDING=/dev/null WORK=$(MEASURE_FAULT)/targets_hold \
	  scripts/targets.sh > $(MEASURE_FAULT)/targets_hold.log; then \
	  echo "the target check passed extra hold buffers"; exit 1; fi
	grep -q "^FAIL hold_buffer_share: " $(MEASURE_FAULT)/targets_hold.log
	SOURCE_ODB=$${ENGINE_FINAL_ODB:-$(ENGINE_BUILD)/final.odb} FAULT_ODB=$(MEASURE_FAULT)/slvt_engine.odb \
	  openroad -threads 1 -no_init -no_splash -exit tests/cases/swap_to_slvt.tcl > $(MEASURE_FAULT)/slvt_engine.log
	if ENGINE_FINAL_ODB=$(MEASURE_FAULT)/slvt_engine.odb PENDING=/dev/null WORK=$(MEASURE_FAULT)/targets_slvt \
	  scripts/targets.sh > $(MEASURE_FAULT)/targets_slvt.log; then \
	  echo "the target check passed an engine of SLVT cells"; exit 1; fi
	grep -q "^FAIL slvt_share: " $(MEASURE_FAULT)/targets_slvt.log
	SOURCE_ODB=$${ENGINE_FLOORPLAN_ODB:-$(ENGINE_BUILD)/floorplan.odb} FAULT_ODB=$(MEASURE_FAULT)/full_floorplan.odb \
	  openroad -threads 1 -no_init -no_splash -exit tests/cases/add_hold_buffers.tcl > $(MEASURE_FAULT)/full_floorplan.log
	if ENGINE_FLOORPLAN_ODB=$(MEASURE_FAULT)/full_floorplan.odb PENDING=/dev/null WORK=$(MEASURE_FAULT)/targets_full \
	  scripts/targets.sh > $(MEASURE_FAULT)/targets_full.log; then \
	  echo "the target check passed an engine floorplan over its utilization"; exit 1; fi
	grep -q "^FAIL engine_utilization: " $(MEASURE_FAULT)/targets_full.log
	SOURCE_ODB=$${TOP_FINAL_ODB:-$(TOP_BUILD)/final.odb} FAULT_ODB=$(MEASURE_FAULT)/wide_channel.odb \
	  openroad -threads 1 -no_init -no_splash -exit tests/cases/widen_channel.tcl > $(MEASURE_FAULT)/wide_channel.log
	if TOP_FINAL_ODB=$(MEASURE_FAULT)/wide_channel.odb PENDING=/dev/null WORK=$(MEASURE_FAULT)/targets_channel \
	  scripts/targets.sh > $(MEASURE_FAULT)/targets_channel.log; then \
	  echo "the target check passed a wide channel"; exit 1; fi
	grep -q "^FAIL engine_channel: plain channel of 12.960 um" $(MEASURE_FAULT)/targets_channel.log
	if ENGINE_FLOORPLAN_ODB=$(MEASURE_FAULT)/absent.odb WORK=$(MEASURE_FAULT)/targets_absent \
	  scripts/targets.sh > $(MEASURE_FAULT)/targets_absent.log; then \
	  echo "the target check ran without the engine floorplan"; exit 1; fi
	grep -q "^FAIL inputs: $(MEASURE_FAULT)/absent.odb is missing or empty$$" $(MEASURE_FAULT)/targets_absent.log
	echo "the target check rejects every bad input"
