# SCAN AND BIST ON NETLISTS
SCAN_DIR := $(BUILD)/scan
SCAN_THREADS ?= 3
SCAN_SLICE_DB ?= $(BUILD)/emb_slice/place.odb
SCAN_TOP_DB ?= $(BUILD)/scaup_emb/place.odb
SCAN_SLICE_CHAINS := $(BUILD)/emb_slice/scan_chains.txt
SCAN_TOP_CHAINS := $(BUILD)/scaup_emb/scan_chains.txt
SCAN_OPENROAD := openroad -exit -no_init -no_splash -threads 1
SCAN_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
# Verilator's dataflow optimizer takes minutes on a flat unit netlist for little gain, so it is off.
SCAN_VERILATOR := verilator --binary --timing -O1 -CFLAGS -O1 -fno-dfg -j $(SCAN_THREADS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style

# DESCRIPTIONS FOR THE TEST FLOOR
.PHONY: scan-report-slice
scan-report-slice: $(SCAN_SLICE_CHAINS) ## scan chain and BIST descriptions of the slice database

$(SCAN_SLICE_CHAINS): $(SCAN_SLICE_DB) flow/common/scan_report.tcl rtl/common/emb_pkg.sv rtl/top/emb_tap.sv
	@mkdir -p $(@D)
	SCAN_DB=$(SCAN_SLICE_DB) SCAN_CHAINS=$@ SCAN_BIST=$(@D)/bist.txt $(SCAN_OPENROAD) flow/common/scan_report.tcl \
	  || { [ ! -e $@ ] || mv -f $@ $@.failed; exit 1; }

$(BUILD)/emb_slice/bist.txt: $(SCAN_SLICE_CHAINS) ;

.PHONY: scan-report-top
scan-report-top: $(SCAN_TOP_CHAINS) ## scan chain and BIST descriptions of the top database, slice chains expanded

$(SCAN_TOP_CHAINS): $(SCAN_TOP_DB) $(SCAN_SLICE_CHAINS) flow/common/scan_report.tcl rtl/common/emb_pkg.sv rtl/top/emb_tap.sv
	@mkdir -p $(@D)
	SCAN_DB=$(SCAN_TOP_DB) SCAN_CHAINS=$@ SCAN_BIST=$(@D)/bist.txt SCAN_BLOCKS="emb_slice=$(SCAN_SLICE_CHAINS)" \
	  SCAN_SLICE_DB=$(SCAN_SLICE_DB) $(SCAN_OPENROAD) flow/common/scan_report.tcl || { [ ! -e $@ ] || mv -f $@ $@.failed; exit 1; }

$(BUILD)/scaup_emb/bist.txt: $(SCAN_TOP_CHAINS) ;

# NETLISTS AND CELL MODELS
$(SCAN_DIR)/cells.v: tests/scan/cell_models.tcl
	@mkdir -p $(@D)
	SCAN_CELLS=$@ yosys -q -l $(SCAN_DIR)/cells.log -c tests/scan/cell_models.tcl

$(SCAN_DIR)/emb_slice/netlist.v: $(SCAN_SLICE_DB) tests/scan/netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(SCAN_OPENROAD) tests/scan/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(SCAN_DIR)/scaup_emb/netlist.v: $(SCAN_TOP_DB) tests/scan/netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ $(SCAN_OPENROAD) tests/scan/netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/netlist.log; exit 1; }

# SHIFT SIMULATION
# $(1) run folder, $(2) DUT module, $(3) chain description, $(4) netlists
define scan_shift
	@mkdir -p $(1)
	tclsh tests/scan/chain_probes.tcl $(3) $(1)/chains.svh
	$(SCAN_VERILATOR) +define+SCAN_DUT=$(2) --top-module scan_shift_tb -I$(1) -Mdir $(1)/obj \
	  $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(4) tests/scan/scan_shift_tb.sv \
	  -o ../scan_shift > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
	@start=$$(date +%s); \
	$(1)/scan_shift > $(1)/shift.log 2>&1; status=$$?; \
	grep -v '^- ' $(1)/shift.log | grep -v '^ERROR' | sed 's/^/  /'; \
	grep -m 10 '^ERROR' $(1)/shift.log; \
	echo "  $$(( $$(date +%s) - start )) s to simulate, log in $(1)/shift.log"; \
	[ $$status -eq 0 ] && tail -n 5 $(1)/shift.log | grep -q '^SCAN SHIFT PASS'
endef

.PHONY: scan-shift-slice
scan-shift-slice: $(SCAN_SLICE_CHAINS) $(SCAN_DIR)/emb_slice/netlist.v $(SCAN_DIR)/cells.v ## shift patterns through every slice chain on its netlist
	$(call scan_shift,$(SCAN_DIR)/emb_slice,emb_slice,$(SCAN_SLICE_CHAINS),$(SCAN_DIR)/emb_slice/netlist.v)

.PHONY: scan-shift-top
scan-shift-top: $(SCAN_TOP_CHAINS) $(SCAN_DIR)/scaup_emb/netlist.v $(SCAN_DIR)/emb_slice/netlist.v $(SCAN_DIR)/cells.v ## shift patterns through every unit chain on the top and slice netlists
	$(call scan_shift,$(SCAN_DIR)/scaup_emb,scaup_emb,$(SCAN_TOP_CHAINS),$(SCAN_DIR)/scaup_emb/netlist.v $(SCAN_DIR)/emb_slice/netlist.v)

# FAULT CASES
# Each case edits a copy of the slice netlist, and the shift simulation against the unchanged
# description must fail on the chain and in the way that the case names.
SCAN_FAULT_CASES := scan_swap_flops scan_chain_bypass

$(SCAN_DIR)/fault/%/netlist.v: $(SCAN_SLICE_DB) $(SCAN_SLICE_CHAINS) tests/scan/netlist.tcl tests/cases/%.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(SCAN_SLICE_DB) SCAN_NETLIST=$@ SCAN_EDIT=tests/cases/$*.tcl SCAN_CHAINS=$(SCAN_SLICE_CHAINS) \
	  $(SCAN_OPENROAD) tests/scan/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; exit 1; }
	grep '^EDIT' $(@D)/netlist.log

.PHONY: scan-shift-fault
scan-shift-fault: $(SCAN_SLICE_CHAINS) $(SCAN_DIR)/cells.v $(foreach case,$(SCAN_FAULT_CASES),$(SCAN_DIR)/fault/$(case)/netlist.v) ## the shift simulation must fail on slice netlists with a swapped pair and a bypassed flop
	@for case in $(SCAN_FAULT_CASES); do \
	  expected=$$(sed -n 's/^# EXPECT //p' tests/cases/$$case.tcl); \
	  echo "$$case: expecting '$$expected'"; \
	  if $(MAKE) --no-print-directory scan-shift-case SCAN_CASE=$$case; then \
	    echo "FAIL $$case: the shift simulation passed a faulty netlist"; exit 1; fi; \
	  grep -q "$$expected" $(SCAN_DIR)/fault/$$case/shift.log \
	    || { echo "FAIL $$case: the simulation failed, but not with '$$expected'"; exit 1; }; \
	  echo "PASS $$case: caught"; \
	done

.PHONY: scan-shift-case
scan-shift-case:
	$(call scan_shift,$(SCAN_DIR)/fault/$(SCAN_CASE),emb_slice,$(SCAN_SLICE_CHAINS),$(SCAN_DIR)/fault/$(SCAN_CASE)/netlist.v)

# BIST THROUGH THE TAP ON NETLISTS
# The bench's bist run on the top netlist with the slice netlist in every slice. Its fault model
# picks the macro whose instance path holds the +bist_fault name, and netlist paths
# (g_slice[5].u_slice.u_bank1_ram/u_macro) hold the RTL's names, so the bench runs unchanged.
BIST_DIR := $(SCAN_DIR)/bist
BIST_TOP_NETLIST ?= $(SCAN_DIR)/scaup_emb/netlist.v
BIST_DESCRIPTION ?= $(BUILD)/scaup_emb/bist.txt
BIST_FAULTS ?= g_slice[5].u_slice.u_bank1_ram g_slice[2].u_slice.u_waiter_ram
BIST_TB := tb/emb_tb_pkg.sv tb/emb_engine_model.sv tb/emb_tap_driver.sv tb/scaup_emb_tb.sv

$(BIST_DIR)/Vscaup_emb_tb: $(BIST_TOP_NETLIST) $(SCAN_DIR)/emb_slice/netlist.v $(SCAN_DIR)/cells.v $(SCAN_MODELS) \
  $(BIST_TB) tb/scaup_emb_tb_tests.svh tb/scaup_emb_tb_stress.svh
	@mkdir -p $(@D)
	$(SCAN_VERILATOR) --top-module scaup_emb_tb -Itb -Mdir $(BIST_DIR)/obj \
	  $(SCAN_DIR)/cells.v rtl/common/emb_pkg.sv $(SCAN_MODELS) $(SCAN_DIR)/emb_slice/netlist.v $(BIST_TOP_NETLIST) \
	  $(BIST_TB) -o ../Vscaup_emb_tb > $(BIST_DIR)/build.log 2>&1 || { tail -n 30 $(BIST_DIR)/build.log; exit 1; }

.PHONY: bist-netlist
bist-netlist: $(BIST_DIR)/Vscaup_emb_tb $(BIST_DESCRIPTION) ## the bench's BIST run with one faulty macro, on the netlists
	@set -f; failed=0; \
	for fault in $(BIST_FAULTS); do \
	  log=$(BIST_DIR)/bist_$$(echo "$$fault" | tr -c 'a-zA-Z0-9_\n' '_').log; \
	  start=$$(date +%s); \
	  $(BIST_DIR)/Vscaup_emb_tb +test=bist +bist_fault=$$fault +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  echo "  $$(( $$(date +%s) - start )) s, log in $$log"; \
	  tclsh tests/bist/check_bist_log.tcl $(BIST_DESCRIPTION) $$log $$fault || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# The log check against a description whose two row-buffer banks are swapped must fail.
.PHONY: bist-netlist-fault
bist-netlist-fault: bist-netlist ## the BIST log check must fail against a description with two macros swapped
	@set -f; mkdir -p $(BIST_DIR)/fault; \
	fault=$(firstword $(BIST_FAULTS)); \
	log=$(BIST_DIR)/bist_$$(echo "$$fault" | tr -c 'a-zA-Z0-9_\n' '_').log; \
	tclsh tests/cases/scan_bist_swapped_banks.tcl $(BIST_DESCRIPTION) $(BIST_DIR)/fault/bist.txt; \
	if tclsh tests/bist/check_bist_log.tcl $(BIST_DIR)/fault/bist.txt $$log $$fault; then \
	  echo "FAIL the check passed against a description with swapped banks"; exit 1; fi; \
	echo "PASS bist-netlist-fault: the swapped description is caught"
