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
# reads hold better than flat timing, a cell inside an engine over its slew limit, a missing SPEF,
# an engine SRAM timed with less derate than the engine's SDC gives it (in a report, and in an STA
# run with the top's SDC without its engine SRAM lines) and an engine SPEF that lacks nets. A clean
# report must pass first, so that each rejection is the fault's own.
FLAT_CASES := clean garbled no_tap no_paths wide_taps optimistic_model slow_engine_input weak_sram_derate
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
	sed -i 's/^sram_derate \([0-9]*\) \([0-9.]*\) \([0-9.]*\) [0-9.]*/sram_derate \1 \2 \3 0.950/' \
	  $(MEASURE_FAULT)/timing_weak_sram_derate/func_SS.txt
	if $(call flat_report,weak_sram_derate,/dev/null); then \
	  echo "the flat timing check passed an engine SRAM with less derate than the engine's SDC"; exit 1; fi
	grep -q "^FAIL func SS sram_derate: 20 engine SRAMs, clock to output at most 0.950 early" \
	  $(MEASURE_FAULT)/timing_weak_sram_derate.log
	mkdir -p $(MEASURE_FAULT)/unmended_sdc
	for mode in func shift; do \
	  sed -f tests/cases/no_engine_sram_derate.sed constraints/btag_top.$$mode.sdc > $(MEASURE_FAULT)/unmended_sdc/btag_top.$$mode.sdc; \
	  if cmp -s constraints/btag_top.$$mode.sdc $(MEASURE_FAULT)/unmended_sdc/btag_top.$$mode.sdc; then \
	    echo "the top's $$mode SDC has no engine SRAM derate to take out"; exit 1; fi; \
	done
	if TOP_SDC_DIR=$(MEASURE_FAULT)/unmended_sdc MODES=func CORNERS=SS WORK=$(MEASURE_FAULT)/timing_unmended \
	  scripts/flat_timing.sh > $(MEASURE_FAULT)/timing_unmended.log; then \
	  echo "the flat timing check passed engine SRAMs at the global derate"; exit 1; fi
	grep -q "^FAIL func SS sram_derate: 20 engine SRAMs, clock to output at most 0.950 early and at least 1.050 late" \
	  $(MEASURE_FAULT)/timing_unmended.log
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

# VIEWS AGAINST FLAT TIMING
# Setup and hold at every engine pin of the four copies (model_edges) and at every top port
# (top_views), each level timed by its Liberty views and again flat from both netlists and SPEFs,
# at SS, TT and FF in both modes. TOP_VIEWS, ENGINE_VIEWS, TOP_NETLIST and ENGINE_NETLIST replace
# the built views.
VIEWS_CHECK := build/checks/views
VIEWS_FAULT := $(VIEWS_CHECK)_fault
.PHONY: check-views check-views-fault

check-views: $(ENGINE_BUILD)/views/cone_engine.lef $(TOP_BUILD)/views/btag_top.lef
	WORK=$(VIEWS_CHECK) python3 scripts/view_check.py

# The check must reject an engine view with one clock-to-output arc 60 ps faster, at a pin that
# is not the worst of its group: score_data[7], whose setup at SS in func mode the clean run reads
# within the bound and less optimistic than another score_* pin of the same copy. The fault reuses
# the clean run's flat and top-view sessions and times the engines again by the faulty view.
VIEWS_FAULT_PIN := score_data[7]
check-views-fault: $(ENGINE_BUILD)/views/cone_engine.lef $(TOP_BUILD)/views/btag_top.lef
	test -s $(VIEWS_CHECK)/compare_engine_func_SS.txt || { echo "run make check-views first"; exit 1; }
	awk -v pin='$(VIEWS_FAULT_PIN)' '$$3 == pin && $$4 == "setup" { seen++; if ($$7 != "within") bad++ } \
	  END { if (!seen || bad) { print "the clean run does not read " pin " within the bound"; exit 1 } }' \
	  $(VIEWS_CHECK)/compare_engine_func_SS.txt
	awk -v pin='$(VIEWS_FAULT_PIN)' '$$4 == "setup" && $$3 ~ /^score_/ { if (!(($$2) in worst) || $$1 > worst[$$2]) worst[$$2] = $$1; \
	  if ($$3 == pin) own[$$2] = $$1 } END { for (copy in own) if (own[copy] >= worst[copy]) { \
	  print pin " is the worst score_* setup pin of " copy; exit 1 } }' $(VIEWS_CHECK)/compare_engine_func_SS.txt
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)/views
	cp $(VIEWS_CHECK)/flat_func_SS.txt $(VIEWS_CHECK)/top_view_func_SS.txt $(VIEWS_CHECK)/reference_func_SS.txt $(VIEWS_FAULT)/
	python3 tests/cases/fast_arc.py $${ENGINE_VIEWS:-$(ENGINE_BUILD)/views}/cone_engine_ss.lib \
	  $(VIEWS_FAULT)/views/cone_engine_ss.lib '$(VIEWS_FAULT_PIN)' 60
	if RUN=engine_view MODES=func CORNERS=SS PENDING=/dev/null ENGINE_VIEWS=$(VIEWS_FAULT)/views WORK=$(VIEWS_FAULT) \
	  python3 scripts/view_check.py > $(VIEWS_FAULT)/check.log; then \
	  echo "the views check passed an engine view with a fast arc at $(VIEWS_FAULT_PIN)"; exit 1; fi
	grep -q "^FAIL func SS model_edges: .* over 5 ps" $(VIEWS_FAULT)/check.log
	awk -v pin='$(VIEWS_FAULT_PIN)' '$$3 == pin && $$4 == "setup" { seen++; if ($$7 != "optimistic") bad++ } \
	  END { exit !(seen == 4 && !bad) }' $(VIEWS_FAULT)/compare_engine_func_SS.txt
	echo "the views check rejects the fast arc at $(VIEWS_FAULT_PIN) in all four copies"

# EARLY AGAINST LATE PATHS THROUGH THE ENGINE
# The ratio of the engine's early arrival at each output to its view's clock-to-output arc, at
# each corner (scripts/view_ratio.tcl), from which the top's SDC takes the engine view's early
# derate.
.PHONY: view-ratio
view-ratio: $(ENGINE_BUILD)/views/cone_engine.lef
	mkdir -p $(MEASURE)/view_ratio
	for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  CORNER=$$corner REPORT=$(MEASURE)/view_ratio/ratio_$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	    ENGINE_NETLIST=$(ENGINE_BUILD)/views/cone_engine.v ENGINE_SPEF=$(ENGINE_BUILD)/views/cone_engine_$$lower.spef \
	    sta -no_init -no_splash -threads 1 -exit scripts/view_ratio.tcl > $(MEASURE)/view_ratio/ratio_$$corner.log 2>&1 \
	    || { echo "view_ratio failed at $$corner, see $(MEASURE)/view_ratio/ratio_$$corner.log"; exit 1; }; \
	  awk -v corner=$$corner '$$1 == "ratio" && $$4 != "none" { r = $$5 / $$4; if (!n++ || r < low) low = r; if (r > high) high = r } \
	    END { if (!n) exit 1; printf "%s: early over the view arc %.3f to %.3f at %d output edges\n", corner, low, high, n }' \
	    $(MEASURE)/view_ratio/ratio_$$corner.txt; \
	done
