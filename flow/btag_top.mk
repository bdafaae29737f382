TOP_BUILD := build/btag_top
TOP_FLOW := flow/btag_top
TOP_THREADS := 4
TOP_ENGINE_VIEWS ?= $(ENGINE_ABSTRACT)

TOP_RTL = rtl/btag_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_VIEWS = $(TOP_ENGINE_VIEWS)/cone_engine.lef $(TOP_ENGINE_VIEWS)/cone_engine_ss.lib
TOP_SDC = constraints/btag_top.func.sdc constraints/btag_top.shift.sdc
TOP_SHARED_TCL = $(addprefix flow/scripts/,asap7.tcl scan.tcl checks.tcl reports.tcl) $(TOP_FLOW)/setup.tcl

TOP_ENV = TOP_BUILD=$(TOP_BUILD) ENGINE_ABSTRACT=$(TOP_ENGINE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
  PYTHON_EXE=$(or $(PYTHON_EXE),python3)

.PHONY: top-synth top-floorplan top-place

# SYNTHESIS
# The engine is a black box here, known to yosys by its abstract's Liberty view.
export TOP_ENGINE_VIEWS_PATH = $(abspath $(TOP_ENGINE_VIEWS))
TOP_ORFS_WORK := $(TOP_BUILD)/orfs
# The engine's views are build products, so they count by date. Hashed into the stamp, they read
# as missing when make starts in a clean checkout, and the next make built the whole top again.
TOP_SYNTH_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/synth, \
  $(TOP_RTL) $(TOP_FLOW)/config.mk constraints/btag_top.func.sdc,$(ORFS_DONT_USE))

$(TOP_BUILD)/synth.v: $(TOP_SYNTH_STAMP) $(TOP_VIEWS)
	rm -f $@
	$(call orfs_synth,$(TOP_FLOW)/config.mk,$(TOP_ORFS_WORK),$(TOP_THREADS))
	cp $(TOP_ORFS_WORK)/results/asap7/btag_top/base/1_2_yosys.v $@

top-synth: $(TOP_BUILD)/synth.v

# FLOORPLAN, SCAN SWAP AND GRID
TOP_FLOORPLAN_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/floorplan, \
  $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_SDC) $(TOP_SHARED_TCL))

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

# CLOCK TREE AND REPAIR
# The stages after placement read the routed engine's views, one Liberty file a corner, and its
# final report for the insertion delay that the top's registers are timed to. Those files are
# build products, so their dates stand for their content.
TOP_BACKEND_THREADS := 12
TOP_FINAL_VIEWS := $(ENGINE_BUILD)/views
TOP_BACKEND_ENV = TOP_BUILD=$(TOP_BUILD) ENGINE_ABSTRACT=$(TOP_FINAL_VIEWS) ENGINE_BUILD=$(ENGINE_BUILD) \
  PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(or $(PYTHON_EXE),python3)
TOP_BACKEND_TCL = $(TOP_SHARED_TCL) $(TOP_FLOW)/corners.tcl flow/cone_engine/corners.tcl
TOP_ENGINE_FINAL = $(TOP_FINAL_VIEWS)/cone_engine.lef $(ENGINE_BUILD)/reports/final_ss.txt

TOP_CTS_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/cts, \
  $(TOP_FLOW)/cts.tcl $(TOP_SDC) $(TOP_BACKEND_TCL))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb $(TOP_CTS_STAMP) $(TOP_ENGINE_FINAL)
	rm -f $@
	$(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/logs/cts.log,$(TOP_BACKEND_ENV))

top-cts: $(TOP_BUILD)/cts.odb

# CLOCK BALANCE BEFORE ROUTING
TOP_BALANCE_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/balance, \
  $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/balance.tcl flow/scripts/eco.tcl $(TOP_SDC) $(TOP_BACKEND_TCL))

$(TOP_BUILD)/balanced.odb: $(TOP_BUILD)/cts.odb $(TOP_BALANCE_STAMP)
	rm -f $@
	$(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/clock_balance.tcl,$(TOP_BUILD)/logs/clock_balance.log,$(TOP_BACKEND_ENV))

# ROUTING
TOP_ROUTE_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/route, \
  $(TOP_FLOW)/route.tcl $(TOP_FLOW)/guides.tcl $(TOP_SDC) $(TOP_BACKEND_TCL))
TOP_DETAIL_ROUTE_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/detail_route, \
  $(TOP_FLOW)/detail_route.tcl flow/scripts/asap7.tcl)

$(TOP_BUILD)/grouted.odb: $(TOP_BUILD)/balanced.odb $(TOP_ROUTE_STAMP)
	rm -f $@
	$(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/logs/route.log,$(TOP_BACKEND_ENV))

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/grouted.odb $(TOP_DETAIL_ROUTE_STAMP)
	rm -f $@
	$(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/detail_route.tcl,$(TOP_BUILD)/logs/detail_route.log,$(TOP_BACKEND_ENV))

top-route: $(TOP_BUILD)/routed.odb

# ECO ON THE ROUTED TOP
# After the repair and its routing, eco_hold.tcl speeds late clock leaves and lifts the hold
# endpoints that the new wires left short, both by threshold-voltage swaps, which change no wire. The stage ends with a timing read of its
# routed result, one corner a session (eco_check.tcl), and the database stands only when all three
# pass.
TOP_ECO_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/eco, \
  $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_hold.tcl $(TOP_FLOW)/eco_check.tcl $(TOP_FLOW)/guides.tcl flow/scripts/eco.tcl $(TOP_SDC) $(TOP_BACKEND_TCL))

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/routed.odb $(TOP_ECO_STAMP)
	rm -f $@ $(TOP_BUILD)/eco_final.spef
	mkdir -p $(TOP_BUILD)/reports
	$(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/logs/eco.log,$(TOP_BACKEND_ENV))
	$(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/eco_hold.tcl,$(TOP_BUILD)/logs/eco_hold.log,$(TOP_BACKEND_ENV)) \
	  || { mv -f $@ $(TOP_BUILD)/eco_failed.odb; exit 1; }
	mv -f $(TOP_BUILD)/eco_hold.odb $@
	for corner in FF TT SS; do \
	  $(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/eco_check.tcl,$(TOP_BUILD)/logs/eco_check_$$corner.log,$(TOP_BACKEND_ENV) TOP_CORNER=$$corner) \
	    || { mv -f $@ $(TOP_BUILD)/eco_failed.odb; exit 1; }; \
	done

top-eco: $(TOP_BUILD)/eco.odb

# FILL, DEF AND GDS
# The engine's GDS is merged in as the cell that its LEF names.
TOP_FINAL_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/final, \
  $(TOP_FLOW)/final.tcl $(TOP_BACKEND_TCL))
TOP_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(abspath $(TOP_FINAL_VIEWS))/cone_engine.lef
TOP_GDS_CELLS = $(ENGINE_GDS_CELLS) $(abspath $(ENGINE_BUILD))/final.gds

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb $(TOP_FINAL_STAMP) $(ENGINE_BUILD)/final.gds
	rm -f $@ $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
	$(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/final.tcl,$(TOP_BUILD)/logs/final.log,$(TOP_BACKEND_ENV))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD)
	cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=btag_top \
	  -rd in_def=final.def -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1

$(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def: $(TOP_BUILD)/final.odb

# VIEWS OF THE ROUTED TOP
# Netlist, SPEF, Liberty and LEF, one session a corner with the slow one last.
TOP_VIEWS_STAMP := $(call content_stamp,$(TOP_BUILD)/stamps/views, \
  $(TOP_FLOW)/views.tcl constraints/btag_top.func.sdc $(TOP_SHARED_TCL) flow/scripts/views.tcl)

$(TOP_BUILD)/views/btag_top.lef: $(TOP_BUILD)/final.odb $(TOP_VIEWS_STAMP)
	rm -rf $(TOP_BUILD)/views
	$(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/logs/views_ff.log,$(TOP_BACKEND_ENV) TOP_CORNER=FF)
	$(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/logs/views_tt.log,$(TOP_BACKEND_ENV) TOP_CORNER=TT)
	$(call openroad_stage,$(TOP_BACKEND_THREADS),$(TOP_FLOW)/views.tcl,$(TOP_BUILD)/logs/views_ss.log,$(TOP_BACKEND_ENV) TOP_CORNER=SS)

top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/views/btag_top.lef

.PHONY: top-cts top-route top-eco top-final
