ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# DESIGN
# The slice is a hardened macro here: Yosys takes emb_slice from its Liberty
# view as a black box, and the slice's SRAM wrappers are not read.
export DESIGN_NAME = scaup_emb
export DESIGN_NICKNAME = scaup_emb
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/emb_pkg.sv \
  $(filter-out %/emb_pkg.sv %/emb_ram_256x128.sv %/emb_ram_256x32.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/scaup_emb/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# SLICE VIEWS
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/emb_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/emb_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/emb_slice_slow.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)

# SYNTHESIS
# Map at the slow corner, without the stock adder map and without ABC inside
# Yosys's own synth, so that the flow's later ABC run maps for delay.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scaup_emb/synth_canonicalize.tcl
export SYNTH_HIERARCHICAL = 0
# The west lanes, their lookup and pooled ports and the request arbiter stay whole, so
# that their own copies of the reset and link registers are not merged across
# the die, and the flow can place each lane's parts by name.
# The frontend names each instance's module after its path.
export SYNTH_KEEP_MODULES = $(foreach lane,0 1 2 3 4 5 6 7,emb_west_port$$scaup_emb.g_lane[$(lane)].u_west_port) \
  $(foreach lane,0 1 2 3 4 5 6 7,emb_pooled_port$$scaup_emb.g_lane[$(lane)].u_pooled_port) \
  $(foreach lane,0 1 2 3 4 5 6 7,emb_lookup_port$$scaup_emb.g_lane[$(lane)].u_lookup_port) \
  emb_request_arbiter$$scaup_emb.u_request_arbiter
export SKIP_REPORT_METRICS = 1
