# FOUR-STATE RESET SIMULATION
FOURSTATE_DIR := $(BUILD)/fourstate
FOURSTATE_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOURSTATE_TB := tests/fourstate/scaup_emb_fourstate_tb.v
FOURSTATE_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
FOURSTATE_COMMON = rtl/common/emb_pkg.sv $(sort $(filter-out rtl/common/emb_pkg.sv,$(wildcard rtl/common/*.sv)))
FOURSTATE_SLICE_RTL = $(FOURSTATE_COMMON) $(sort $(wildcard rtl/slice/*.sv))
FOURSTATE_TOP_RTL = $(FOURSTATE_COMMON) $(sort $(wildcard rtl/top/*.sv))

# Netlists that replace the elaborated RTL of a level, for example
#   make fourstate FOURSTATE_TOP_NETLIST=build/scaup_emb/final.v FOURSTATE_SLICE_NETLIST=build/emb_slice/final.v
FOURSTATE_TOP_NETLIST ?=
FOURSTATE_SLICE_NETLIST ?=
FOURSTATE_TOP = $(or $(FOURSTATE_TOP_NETLIST),$(FOURSTATE_DIR)/rtl/scaup_emb.v)
FOURSTATE_SLICE = $(or $(FOURSTATE_SLICE_NETLIST),$(FOURSTATE_DIR)/rtl/emb_slice.v)

# KIT CELL MODELS
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells do the
# same logic, so their models are copies under the other names.
FOURSTATE_KIT_FILES := $(notdir $(wildcard $(FOURSTATE_KIT)/asap7sc7p5t_*.v)) empty.v
FOURSTATE_CELLS := $(foreach vt,R L SL,$(addprefix $(FOURSTATE_DIR)/cells/$(vt)_,$(FOURSTATE_KIT_FILES)))
FOURSTATE_SEQ := $(FOURSTATE_DIR)/cells/R_$(notdir $(wildcard $(FOURSTATE_KIT)/asap7sc7p5t_SEQ_*.v))

# The kit's flops and latches switch in zero time, and a netlist's clock
# buffers delay a clock by delta cycles only, so a slice flop behind its clock
# tree would load what a top flop takes on the same edge. Every flop and latch
# output is delayed by 10 ps, the kit's time step, to avoid that race. The
# clock gates keep their zero-delay output.
FOURSTATE_CLOCK_TO_Q := 0.01

$(FOURSTATE_CELLS) &: $(addprefix $(FOURSTATE_KIT)/,$(FOURSTATE_KIT_FILES)) mk/fourstate.mk
	@mkdir -p $(FOURSTATE_DIR)/cells
	for vt in R L SL; do \
	  for file in $(FOURSTATE_KIT_FILES); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e "s/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #($(FOURSTATE_CLOCK_TO_Q)) (\2, \3);/" \
	        $(FOURSTATE_KIT)/$$file > $(FOURSTATE_DIR)/cells/$${vt}_$$file; \
	  done; \
	done
	@test "$$(grep -c 'buf #($(FOURSTATE_CLOCK_TO_Q))' $(FOURSTATE_SEQ))" -eq \
	      "$$(grep -c '^module [^I]' $(FOURSTATE_SEQ))" \
	  || { echo "FAIL not every flop and latch model of $(FOURSTATE_SEQ) got its output delay"; \
	       rm -f $(FOURSTATE_CELLS); exit 1; }

# ELABORATED RTL
# $(1) output folder, $(2) top-level RTL files
define fourstate_elaborate
	@mkdir -p $(1)
	FOURSTATE_OUT=$(1) FOURSTATE_SLICE_RTL="$(FOURSTATE_SLICE_RTL)" FOURSTATE_TOP_RTL="$(2)" TMPDIR=/tmp \
	  yosys -q -l $(1)/elaborate.log -c tests/fourstate/elaborate.tcl > /dev/null \
	  || { tail -n 20 $(1)/elaborate.log; exit 1; }
endef

$(FOURSTATE_DIR)/rtl/scaup_emb.v: $(FOURSTATE_SLICE_RTL) $(FOURSTATE_TOP_RTL) tests/fourstate/elaborate.tcl
	$(call fourstate_elaborate,$(@D),$(FOURSTATE_TOP_RTL))

$(FOURSTATE_DIR)/rtl/emb_slice.v: $(FOURSTATE_DIR)/rtl/scaup_emb.v

# RUN
# $(1) run folder, $(2) design files. Passes only on a last line of FOURSTATE PASS.
fourstate_run = mkdir -p $(1) \
	&& { iverilog -g2012 -o $(1)/fourstate.vvp -s scaup_emb_fourstate_tb $(FOURSTATE_TB) $(2) \
	       $(FOURSTATE_MODELS) $(FOURSTATE_CELLS) > $(1)/compile.log 2>&1 \
	     || { grep -v 'sorry: ifnone' $(1)/compile.log | tail -n 20; false; }; } \
	&& { vvp -n $(1)/fourstate.vvp > $(1)/run.log 2>&1; \
	     grep '^FOURSTATE' $(1)/run.log | head -n 24; \
	     grep -v '\$$finish called' $(1)/run.log | tail -n 1 | grep -q '^FOURSTATE PASS'; }

.PHONY: fourstate
fourstate: $(FOURSTATE_TOP) $(FOURSTATE_SLICE) $(FOURSTATE_CELLS) ## four-state reset, idle and one lookup in Icarus; no control output unknown
	@$(call fourstate_run,$(FOURSTATE_DIR)/$(if $(FOURSTATE_TOP_NETLIST)$(FOURSTATE_SLICE_NETLIST),netlist,run),$(FOURSTATE_TOP) $(FOURSTATE_SLICE))

# FAULT CASE
# A build copy of the west lane port loses the reset of its lookup port
# register. The simulation must pass on the RTL and fail on lookup_ready with the copy.
FOURSTATE_FAULT := $(FOURSTATE_DIR)/fault

.PHONY: fourstate-fault
fourstate-fault: $(FOURSTATE_DIR)/rtl/scaup_emb.v $(FOURSTATE_DIR)/rtl/emb_slice.v $(FOURSTATE_CELLS) ## the four-state simulation must fail on a lane port register without reset
	@mkdir -p $(FOURSTATE_FAULT)
	@$(call fourstate_run,$(FOURSTATE_DIR)/original,$(FOURSTATE_DIR)/rtl/scaup_emb.v $(FOURSTATE_DIR)/rtl/emb_slice.v) > /dev/null \
	  || { echo "FAIL the four-state simulation does not pass on the RTL"; exit 1; }
	sed -f tests/cases/fourstate_lost_reset.sed rtl/top/emb_west_port.sv > $(FOURSTATE_FAULT)/emb_west_port.sv
	@if cmp -s rtl/top/emb_west_port.sv $(FOURSTATE_FAULT)/emb_west_port.sv; then \
	  echo "FAIL tests/cases/fourstate_lost_reset.sed changed nothing in emb_west_port.sv"; exit 1; fi
	$(call fourstate_elaborate,$(FOURSTATE_FAULT),$(filter-out rtl/top/emb_west_port.sv,$(FOURSTATE_TOP_RTL)) $(FOURSTATE_FAULT)/emb_west_port.sv)
	@if $(call fourstate_run,$(FOURSTATE_FAULT)/run,$(FOURSTATE_FAULT)/scaup_emb.v $(FOURSTATE_DIR)/rtl/emb_slice.v); then \
	  echo "FAIL the four-state simulation passed a lane port register without reset"; exit 1; fi
	@grep -q '^FOURSTATE ERROR .*lookup_ready is' $(FOURSTATE_FAULT)/run/run.log \
	  || { echo "FAIL the four-state simulation failed, but not on lookup_ready"; exit 1; }
	@echo "PASS fourstate-fault: the lane port register without reset leaves lookup_ready unknown"
