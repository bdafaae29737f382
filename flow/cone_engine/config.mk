export DESIGN_NAME = cone_engine
export DESIGN_NICKNAME = cone_engine
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(BTAG_ROOT)/rtl/btag_pkg.sv \
                       $(sort $(wildcard $(BTAG_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(BTAG_ROOT)/rtl/engine/*.sv))
export SDC_FILE = $(BTAG_ROOT)/constraints/cone_engine.func.sdc
export SYNTH_HDL_FRONTEND = slang

# MEMORIES
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# SYNTHESIS
# The flow maps at the fast corner unless told otherwise.
export CORNER = WC
# The stock adder map and the speed script left wide adders short of 1 ns at SS, so both are off.
# LVT comes first, so flops and clock buffers are LVT and SLVT is used only where it pays.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
