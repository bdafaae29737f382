ENGINE_BUILD := build/cone_engine
ENGINE_FLOW := flow/cone_engine
ENGINE_ABSTRACT := $(ENGINE_BUILD)/abstract
ENGINE_THREADS := 8

ENGINE_RTL = rtl/btag_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
ENGINE_SDC = constraints/cone_engine.func.sdc constraints/cone_engine.shift.sdc
ENGINE_SHARED_TCL = $(addprefix flow/scripts/,asap7.tcl scan.tcl checks.tcl reports.tcl)

ENGINE_ENV = ENGINE_BUILD=$(ENGINE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
  PYTHON_EXE=$(or $(PYTHON_EXE),python3)

.PHONY: engine-synth engine-floorplan engine-place engine-abstract

# SYNTHESIS
ENGINE_ORFS_WORK := $(ENGINE_BUILD)/orfs
# Synthesis reads only the clock period from the SDC, so only that line counts for its stamp.
ENGINE_SYNTH_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/synth, \
  $(ENGINE_RTL) $(ENGINE_FLOW)/config.mk, \
  $(ORFS_DONT_USE) $(shell grep -h create_clock constraints/cone_engine.func.sdc))

$(ENGINE_BUILD)/synth.v: $(ENGINE_SYNTH_STAMP)
	rm -f $@
	$(call orfs_synth,$(ENGINE_FLOW)/config.mk,$(ENGINE_ORFS_WORK),$(ENGINE_THREADS))
	cp $(ENGINE_ORFS_WORK)/results/asap7/cone_engine/base/1_2_yosys.v $@

engine-synth: $(ENGINE_BUILD)/synth.v

# FLOORPLAN, SCAN SWAP AND GRID
ENGINE_FLOORPLAN_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/floorplan, \
  $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_FLOW)/pdn.tcl $(ENGINE_SHARED_TCL))

$(ENGINE_BUILD)/floorplan.odb: $(ENGINE_BUILD)/synth.v $(ENGINE_FLOORPLAN_STAMP)
	rm -f $@
	$(call openroad_stage,$(ENGINE_THREADS),$(ENGINE_FLOW)/floorplan.tcl,$(ENGINE_BUILD)/logs/floorplan.log,$(ENGINE_ENV))

engine-floorplan: $(ENGINE_BUILD)/floorplan.odb

# PLACEMENT AND SCAN STITCHING
ENGINE_PLACE_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/place, \
  $(ENGINE_FLOW)/place.tcl $(ENGINE_SDC) $(ENGINE_SHARED_TCL))

$(ENGINE_BUILD)/placed.odb: $(ENGINE_BUILD)/floorplan.odb $(ENGINE_PLACE_STAMP)
	rm -f $@
	$(call openroad_stage,$(ENGINE_THREADS),$(ENGINE_FLOW)/place.tcl,$(ENGINE_BUILD)/logs/place.log,$(ENGINE_ENV))

ENGINE_REPORT_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/report, \
  $(ENGINE_FLOW)/report.tcl constraints/cone_engine.func.sdc $(ENGINE_SHARED_TCL) flow/scripts/layout_image.py)

$(ENGINE_BUILD)/reports/place_summary.txt: $(ENGINE_BUILD)/placed.odb $(ENGINE_REPORT_STAMP)
	rm -f $@
	$(call openroad_stage,$(ENGINE_THREADS),$(ENGINE_FLOW)/report.tcl,$(ENGINE_BUILD)/logs/report.log,$(ENGINE_ENV))

engine-place: $(ENGINE_BUILD)/placed.odb $(ENGINE_BUILD)/reports/place_summary.txt

# ABSTRACT VIEWS
# Each corner is written in a session of its own, because with several corners loaded the fast
# view takes the slow clock-to-output and would hide hold misses at the top. The slow session
# runs last and writes the LEF, so the target stands only when both views do.
ENGINE_ABSTRACT_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/abstract, \
  $(ENGINE_FLOW)/abstract.tcl constraints/cone_engine.func.sdc $(ENGINE_SHARED_TCL) flow/scripts/views.tcl)

$(ENGINE_ABSTRACT)/cone_engine.lef: $(ENGINE_BUILD)/placed.odb $(ENGINE_ABSTRACT_STAMP)
	rm -rf $(ENGINE_ABSTRACT)
	$(call openroad_stage,$(ENGINE_THREADS),$(ENGINE_FLOW)/abstract.tcl,$(ENGINE_BUILD)/logs/abstract_ff.log,$(ENGINE_ENV) ENGINE_CORNER=FF)
	$(call openroad_stage,$(ENGINE_THREADS),$(ENGINE_FLOW)/abstract.tcl,$(ENGINE_BUILD)/logs/abstract_tt.log,$(ENGINE_ENV) ENGINE_CORNER=TT)
	$(call openroad_stage,$(ENGINE_THREADS),$(ENGINE_FLOW)/abstract.tcl,$(ENGINE_BUILD)/logs/abstract_ss.log,$(ENGINE_ENV) ENGINE_CORNER=SS)

# The Liberty views come with the LEF. Without this rule a clean build that needs a Liberty view
# first stops on it with "No rule to make target".
$(foreach corner,ss tt ff,$(ENGINE_ABSTRACT)/cone_engine_$(corner).lib): $(ENGINE_ABSTRACT)/cone_engine.lef ;

engine-abstract: $(ENGINE_ABSTRACT)/cone_engine.lef

# CLOCK TREE AND REPAIR
# The stages after placement run on six threads. Each writes its database, and each database
# is then reported one corner a session, so that no figure mixes the slow and fast libraries.
ENGINE_BACKEND_THREADS := 6
ENGINE_BACKEND_TCL = $(ENGINE_SHARED_TCL) $(ENGINE_FLOW)/corners.tcl
ENGINE_STAGE_REPORT_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/stage_report, \
  $(ENGINE_FLOW)/stage_report.tcl constraints/cone_engine.func.sdc $(ENGINE_SHARED_TCL))

# $(ENGINE_BUILD)/reports/STAGE_CORNER.txt, corner in lower case
$(ENGINE_BUILD)/reports/%.txt: $(ENGINE_STAGE_REPORT_STAMP)
	$(call openroad_stage,$(ENGINE_BACKEND_THREADS),$(ENGINE_FLOW)/stage_report.tcl,$(ENGINE_BUILD)/logs/report_$*.log, \
	  $(ENGINE_ENV) ENGINE_STAGE=$(firstword $(subst _, ,$*)) ENGINE_CORNER=$(shell echo $(lastword $(subst _, ,$*)) | tr a-z A-Z))

ENGINE_CORNER_REPORTS = $(foreach corner,ss ff tt,$(ENGINE_BUILD)/reports/$(1)_$(corner).txt)

ENGINE_CTS_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/cts, \
  $(ENGINE_FLOW)/cts.tcl $(ENGINE_SDC) $(ENGINE_BACKEND_TCL))

$(ENGINE_BUILD)/cts.odb: $(ENGINE_BUILD)/placed.odb $(ENGINE_CTS_STAMP)
	rm -f $@
	$(call openroad_stage,$(ENGINE_BACKEND_THREADS),$(ENGINE_FLOW)/cts.tcl,$(ENGINE_BUILD)/logs/cts.log,$(ENGINE_ENV))

$(call ENGINE_CORNER_REPORTS,cts): $(ENGINE_BUILD)/cts.odb

engine-cts: $(ENGINE_BUILD)/cts.odb $(call ENGINE_CORNER_REPORTS,cts)

# ROUTING
ENGINE_ROUTE_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/route, \
  $(ENGINE_FLOW)/route.tcl $(ENGINE_SDC) $(ENGINE_BACKEND_TCL))

ENGINE_DETAIL_ROUTE_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/detail_route, \
  $(ENGINE_FLOW)/detail_route.tcl flow/scripts/asap7.tcl)

$(ENGINE_BUILD)/grouted.odb: $(ENGINE_BUILD)/cts.odb $(ENGINE_ROUTE_STAMP)
	rm -f $@
	$(call openroad_stage,$(ENGINE_BACKEND_THREADS),$(ENGINE_FLOW)/route.tcl,$(ENGINE_BUILD)/logs/route.log,$(ENGINE_ENV))

$(ENGINE_BUILD)/routed.odb: $(ENGINE_BUILD)/grouted.odb $(ENGINE_DETAIL_ROUTE_STAMP)
	rm -f $@
	$(call openroad_stage,$(ENGINE_BACKEND_THREADS),$(ENGINE_FLOW)/detail_route.tcl,$(ENGINE_BUILD)/logs/detail_route.log,$(ENGINE_ENV))

$(call ENGINE_CORNER_REPORTS,routed): $(ENGINE_BUILD)/routed.odb

engine-route: $(ENGINE_BUILD)/routed.odb $(call ENGINE_CORNER_REPORTS,routed)

# ECO
# Slew and hold repair on the extracted routed database, as a stage of its own.
ENGINE_ECO_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/eco, \
  $(ENGINE_FLOW)/eco.tcl flow/scripts/eco.tcl $(ENGINE_SDC) $(ENGINE_BACKEND_TCL))

$(ENGINE_BUILD)/eco.odb: $(ENGINE_BUILD)/routed.odb $(ENGINE_ECO_STAMP)
	rm -f $@
	$(call openroad_stage,$(ENGINE_BACKEND_THREADS),$(ENGINE_FLOW)/eco.tcl,$(ENGINE_BUILD)/logs/eco.log,$(ENGINE_ENV))

engine-eco: $(ENGINE_BUILD)/eco.odb

.PHONY: engine-eco

# FILL, DEF AND GDS
# The KLayout technology names its LEFs relative to the DEF's folder, so it is written into the
# build folder beside final.def. A GDS streamed from elsewhere loses its vias with a warning only.
ENGINE_FINAL_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/final, \
  $(ENGINE_FLOW)/final.tcl $(ENGINE_SDC) $(ENGINE_BACKEND_TCL))
ENGINE_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
ENGINE_GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ENGINE_BUILD)/final.odb: $(ENGINE_BUILD)/eco.odb $(ENGINE_FINAL_STAMP)
	rm -f $@ $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.gds
	$(call openroad_stage,$(ENGINE_BACKEND_THREADS),$(ENGINE_FLOW)/final.tcl,$(ENGINE_BUILD)/logs/final.log,$(ENGINE_ENV))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ENGINE_BUILD)/klayout.lyt --lef-files $(ENGINE_GDS_LEFS) --reference-dir $(ENGINE_BUILD)
	cd $(ENGINE_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cone_engine \
	  -rd in_def=final.def -rd in_files="$(ENGINE_GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1

$(ENGINE_BUILD)/final.gds $(ENGINE_BUILD)/final.def: $(ENGINE_BUILD)/final.odb

$(call ENGINE_CORNER_REPORTS,final): $(ENGINE_BUILD)/final.odb

# VIEWS OF THE ROUTED ENGINE
# One session a corner, as for the placed views, with the slow one last to write the LEF.
ENGINE_VIEWS_STAMP := $(call content_stamp,$(ENGINE_BUILD)/stamps/views, \
  $(ENGINE_FLOW)/views.tcl constraints/cone_engine.func.sdc $(ENGINE_SHARED_TCL) flow/scripts/views.tcl)

$(ENGINE_BUILD)/views/cone_engine.lef: $(ENGINE_BUILD)/final.odb $(ENGINE_VIEWS_STAMP)
	rm -rf $(ENGINE_BUILD)/views
	$(call openroad_stage,$(ENGINE_BACKEND_THREADS),$(ENGINE_FLOW)/views.tcl,$(ENGINE_BUILD)/logs/views_ff.log,$(ENGINE_ENV) ENGINE_CORNER=FF)
	$(call openroad_stage,$(ENGINE_BACKEND_THREADS),$(ENGINE_FLOW)/views.tcl,$(ENGINE_BUILD)/logs/views_tt.log,$(ENGINE_ENV) ENGINE_CORNER=TT)
	$(call openroad_stage,$(ENGINE_BACKEND_THREADS),$(ENGINE_FLOW)/views.tcl,$(ENGINE_BUILD)/logs/views_ss.log,$(ENGINE_ENV) ENGINE_CORNER=SS)

engine-final: $(ENGINE_BUILD)/final.odb $(call ENGINE_CORNER_REPORTS,final) $(ENGINE_BUILD)/views/cone_engine.lef

.PHONY: engine-cts engine-route engine-final
