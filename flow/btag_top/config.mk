export DESIGN_NAME = btag_top
export DESIGN_NICKNAME = btag_top
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(BTAG_ROOT)/rtl/btag_pkg.sv \
                       $(sort $(wildcard $(BTAG_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(BTAG_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(BTAG_ROOT)/constraints/btag_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# HARDENED BLOCKS AND MEMORIES
export SYNTH_BLACKBOXES = cone_engine
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(TOP_ENGINE_VIEWS_PATH)/cone_engine.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(TOP_ENGINE_VIEWS_PATH)/cone_engine_ss.lib

# SYNTHESIS
# The flow maps at the fast corner unless told otherwise. Adders are left to ABC instead of the stock
# full-adder map, and LVT comes first, so flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
