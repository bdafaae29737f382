TOP_BUILD := build/btag_top
TOP_FLOW := flow/btag_top
TOP_THREADS := 4
TOP_ENGINE_VIEWS ?= $(ENGINE_ABSTRACT)

TOP_RTL = rtl/btag_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_VIEWS = $(TOP_ENGINE_VIEWS)/cone_engine.lef $(TOP_ENGINE_VIEWS)/cone_engine_ss.lib
TOP_SDC = constraints/btag_top.func.sdc constraints/btag_top.shift.sdc
TOP_SHARED_TCL = $(wildcard flow/scripts/*.tcl) $(TOP_FLOW)/setup.tcl

TOP_ENV = TOP_BUILD=$(TOP_BUILD) ENGINE_ABSTRACT=$(TOP_ENGINE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
  PYTHON_EXE=$(or $(PYTHON_EXE),python3)

.PHONY: top-synth top-floorplan top-place

# SYNTHESIS
# The engine is a black box here, known to yosys by its abstract's Liberty view.
export TOP_ENGINE_VIEWS_PATH = $(abspath $(TOP_ENGINE_VIEWS))
TOP_ORFS_WORK := $(TOP_BUILD)/orfs
TOP_SYNTH_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/synth, \
  $(TOP_RTL) $(TOP_VIEWS) $(TOP_FLOW)/config.mk constraints/btag_top.func.sdc,$(ORFS_DONT_USE))

$(TOP_BUILD)/synth.v: $(TOP_SYNTH_STAMP) $(TOP_ENGINE_VIEWS)/cone_engine.lef
	rm -f $@
	$(call orfs_synth,$(TOP_FLOW)/config.mk,$(TOP_ORFS_WORK),$(TOP_THREADS))
	cp $(TOP_ORFS_WORK)/results/asap7/btag_top/base/1_2_yosys.v $@

top-synth: $(TOP_BUILD)/synth.v

# FLOORPLAN, SCAN SWAP AND GRID
TOP_FLOORPLAN_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/floorplan, \
  $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_VIEWS) $(TOP_SDC) $(TOP_SHARED_TCL))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_FLOORPLAN_STAMP)
	rm -f $@
	$(call openroad_stage,$(TOP_THREADS),$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log,$(TOP_ENV))

top-floorplan: $(TOP_BUILD)/floorplan.odb

# PLACEMENT, SCAN STITCHING AND REPORT
TOP_PLACE_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/place, \
  $(TOP_FLOW)/place.tcl $(TOP_SDC) $(TOP_SHARED_TCL))
TOP_REPORT_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/report, \
  $(TOP_FLOW)/report.tcl $(TOP_SDC) $(TOP_SHARED_TCL))

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb $(TOP_PLACE_STAMP)
	rm -f $@
	$(call openroad_stage,$(TOP_THREADS),$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/logs/place.log,$(TOP_ENV))

$(TOP_BUILD)/reports/placed.txt: $(TOP_BUILD)/placed.odb $(TOP_REPORT_STAMP)
	rm -f $@
	$(call openroad_stage,$(TOP_THREADS),$(TOP_FLOW)/report.tcl,$(TOP_BUILD)/logs/report.log,$(TOP_ENV))

top-place: $(TOP_BUILD)/reports/placed.txt
