ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# DESIGN
export DESIGN_NAME = emb_slice
export DESIGN_NICKNAME = emb_slice
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/emb_slice/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# ROUTING LAYERS
# M7 and above belong to the top.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
# Map at the slow corner. The stock adder map (FAx1, HAxp5) and ABC inside Yosys's own synth give slow
# carry chains at this clock, so both are off and the flow's later ABC run maps for delay. LVT comes
# first, so flops, ties and taps are LVT. SLVT must stay under 32% of the cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
