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
  $(ENGINE_FLOW)/abstract.tcl constraints/cone_engine.func.sdc $(ENGINE_SHARED_TCL))

$(ENGINE_ABSTRACT)/cone_engine.lef: $(ENGINE_BUILD)/placed.odb $(ENGINE_ABSTRACT_STAMP)
	rm -rf $(ENGINE_ABSTRACT)
	$(call openroad_stage,$(ENGINE_THREADS),$(ENGINE_FLOW)/abstract.tcl,$(ENGINE_BUILD)/logs/abstract_ff.log,$(ENGINE_ENV) ENGINE_CORNER=FF)
	$(call openroad_stage,$(ENGINE_THREADS),$(ENGINE_FLOW)/abstract.tcl,$(ENGINE_BUILD)/logs/abstract_tt.log,$(ENGINE_ENV) ENGINE_CORNER=TT)
	$(call openroad_stage,$(ENGINE_THREADS),$(ENGINE_FLOW)/abstract.tcl,$(ENGINE_BUILD)/logs/abstract_ss.log,$(ENGINE_ENV) ENGINE_CORNER=SS)

engine-abstract: $(ENGINE_ABSTRACT)/cone_engine.lef
