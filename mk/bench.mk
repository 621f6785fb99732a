# Top-level testbench on Verilator, one run per line of BENCH_RUNS.
BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_RTL := rtl/common/emb_pkg.sv $(sort $(filter-out rtl/common/emb_pkg.sv,$(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
BENCH_TB := tb/emb_tb_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
	tb/emb_engine_model.sv tb/emb_tap_driver.sv tb/scaup_emb_tb.sv
# The probe reads signals inside the design, so it stays out of the bench
# that design.json gives and that sign-off also runs on netlists.
BENCH_PROBES := tb/emb_pool_probe.sv
BENCH_DATA := tests/cases/pool_fixed_order.hex
BENCH_PERIOD_NS ?= 1.176
# The runs of the design description, which sign-off repeats for gates and mutants
BENCH_RUNS := \
	+test=workload \
	+test=latency \
	+test=core_reset \
	+test=tap_reset \
	+test=bist|+bist_fault=g_slice[5].u_slice.u_bank1_ram \
	+test=bist_busy \
	+test=config \
	+test=credits \
	+test=directed \
	+test=random|+seed=1 \
	+test=bist_crossing|+bist_fault=g_slice[2].u_slice.u_waiter_ram \
	+test=power_up|+verilator+rand+reset+2|+verilator+seed+3

# Two more random seeds, every point of the BIST and TAP cases and power-up
# from sixteen random initial states. Sign-off allows twelve runs, so these
# run under make alone.
BENCH_SWEEP_RUNS := \
	+test=random|+seed=2 \
	+test=random|+seed=3 \
	+test=bist_tap_reset|+sweep|+bist_fault=g_slice[2].u_slice.u_waiter_ram \
	+test=bist_tms_reset|+sweep|+bist_fault=g_slice[7].u_slice.u_bank1_ram \
	+test=bist_core_reset|+sweep|+bist_fault=g_slice[6].u_slice.u_bucket_ram \
	+test=bist_status|+sweep|+bist_fault=g_slice[1].u_slice.u_bank0_ram \
	$(foreach seed,1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16,+test=power_up|+verilator+rand+reset+2|+verilator+seed+$(seed))

# Behaviour of the kit's clock-gate cell for this build only; sign-off brings its own cell models.
$(BENCH_DIR)/kit_cells.sv:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' \
		'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
		'  logic enable_latch;' \
		'  always_latch if (!CLK) enable_latch = ENA | SE;' \
		'  assign GCLK = CLK & enable_latch;' \
		'endmodule' > $@

$(BENCH_DIR)/Vscaup_emb_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_PROBES) tb/scaup_emb_tb_tests.svh tb/scaup_emb_tb_stress.svh tb/scaup_emb_tb_lanes.svh tb/scaup_emb_tb_bist.svh $(BENCH_DIR)/kit_cells.sv
	verilator --binary --timing -O2 -CFLAGS -O2 -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module scaup_emb_tb -Itb -Mdir $(BENCH_DIR)/obj $(BENCH_DIR)/kit_cells.sv $(BENCH_RTL) $(BENCH_TB) $(BENCH_PROBES) \
		-o ../Vscaup_emb_tb > $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench-build
bench-build: $(BENCH_DIR)/Vscaup_emb_tb ## build the top-level testbench

.PHONY: bench
bench: $(BENCH_DIR)/Vscaup_emb_tb $(BENCH_DATA) ## run every bench run; each must end in BENCH PASS
	@failed=0; \
	for run in $(foreach run,$(BENCH_RUNS) $(BENCH_SWEEP_RUNS),'$(run)'); do \
		args=$$(echo "$$run" | tr '|' ' '); \
		name=$$(echo "$$run" | tr -d '+' | tr '|' ','); \
		log=$(BENCH_DIR)/$$(echo "$$name" | tr -c 'a-zA-Z0-9_=,\n' '_').log; \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/Vscaup_emb_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if grep -v '^- \|^FIGURE ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|^%Error\|Assertion failed' $$log; then \
			printf '%-48s pass %6.1f s\n' "$$name" $$seconds; \
		else \
			printf '%-48s FAIL %6.1f s  %s\n' "$$name" $$seconds "$$(grep -m1 'ERROR\|%Error' $$log)"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: bench-one
bench-one: $(BENCH_DIR)/Vscaup_emb_tb $(BENCH_DATA) ## one bench run, for example TEST="+test=random +seed=3"
	$(BENCH_DIR)/Vscaup_emb_tb $(if $(findstring +,$(TEST)),$(TEST),+test=$(TEST)) +period_ns=$(BENCH_PERIOD_NS)

# FAULT CASE
# The testbench delays the grant of the first pooling read that it times in
# an idle hub, so its first beat reaches the pooling input two cycles late.
# The latency run must pass without the delay and fail on the pooling read
# latency with it.
BENCH_FAULT_DIR := $(BENCH_DIR)/pool_latency_fault

.PHONY: bench-pool-latency-fault
bench-pool-latency-fault: $(BENCH_DIR)/Vscaup_emb_tb ## the bench must fail on a pooling read whose first beat comes late
	@mkdir -p $(BENCH_FAULT_DIR)
	@$(BENCH_DIR)/Vscaup_emb_tb +test=latency +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_FAULT_DIR)/clean.log 2>&1; \
	  grep -v '^- \|^FIGURE ' $(BENCH_FAULT_DIR)/clean.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { echo "FAIL the latency run does not pass without the delayed beat"; exit 1; }
	@grep -q '^INFO pooling reads in an idle hub: [1-9]' $(BENCH_FAULT_DIR)/clean.log \
	  || { echo "FAIL the latency run timed no pooling read in an idle hub"; exit 1; }
	@$(BENCH_DIR)/Vscaup_emb_tb +test=latency +pool_latency_fault +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_FAULT_DIR)/fault.log 2>&1; \
	  if grep -v '^- \|^FIGURE ' $(BENCH_FAULT_DIR)/fault.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "FAIL the latency run passed with a pooling read delayed by two cycles"; exit 1; fi
	@grep -q '^ERROR .*pooling read from slice .* cycles after the request, limit' $(BENCH_FAULT_DIR)/fault.log \
	  || { echo "FAIL the latency run failed, but not on the pooling read latency"; exit 1; }
	@echo "PASS bench-pool-latency-fault: $$(grep -m1 '^ERROR .*pooling read' $(BENCH_FAULT_DIR)/fault.log)"

# The TAP's shift condition with one bit of the length inverted keeps IDCODE
# reading 0x15CAE001, since its bits 31 to 29 are zero, but data shifted in
# at tdi never comes out. The bench is built on a copy of the RTL with that
# change, and its bist_crossing run must fail on the IDCODE integrity scan.
TAP_MUTANT_DIR := $(BENCH_DIR)/tap_mutant

.PHONY: bench-tap-mutant
bench-tap-mutant: $(BENCH_DATA) ## the bench must fail on a TAP whose shift condition has one length bit inverted
	@rm -rf $(TAP_MUTANT_DIR) && mkdir -p $(TAP_MUTANT_DIR)/rtl
	@sed -f tests/cases/tap_shift_mutant.sed rtl/top/emb_tap.sv > $(TAP_MUTANT_DIR)/rtl/emb_tap.sv
	@if cmp -s rtl/top/emb_tap.sv $(TAP_MUTANT_DIR)/rtl/emb_tap.sv; then \
	  echo "FAIL tests/cases/tap_shift_mutant.sed changed nothing in emb_tap.sv"; exit 1; fi
	@printf '%s\n' \
		'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
		'  logic enable_latch;' \
		'  always_latch if (!CLK) enable_latch = ENA | SE;' \
		'  assign GCLK = CLK & enable_latch;' \
		'endmodule' > $(TAP_MUTANT_DIR)/kit_cells.sv
	verilator --binary --timing -O2 -CFLAGS -O2 -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module scaup_emb_tb -Itb -Mdir $(TAP_MUTANT_DIR)/obj $(TAP_MUTANT_DIR)/kit_cells.sv \
		$(filter-out rtl/top/emb_tap.sv,$(BENCH_RTL)) $(TAP_MUTANT_DIR)/rtl/emb_tap.sv $(BENCH_TB) \
		-o ../Vscaup_emb_tb > $(TAP_MUTANT_DIR)/build.log 2>&1 || { tail -n 40 $(TAP_MUTANT_DIR)/build.log; exit 1; }
	@$(TAP_MUTANT_DIR)/Vscaup_emb_tb +test=bist_crossing +bist_fault=g_slice[2].u_slice.u_waiter_ram \
	  +period_ns=$(BENCH_PERIOD_NS) > $(TAP_MUTANT_DIR)/run.log 2>&1; \
	  if grep -v '^- \|^FIGURE ' $(TAP_MUTANT_DIR)/run.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "FAIL the bist_crossing run passed on the TAP mutant"; exit 1; fi
	@grep -q '^ERROR .*IDCODE integrity scan' $(TAP_MUTANT_DIR)/run.log \
	  || { echo "FAIL the bist_crossing run failed on the TAP mutant, but not on the IDCODE integrity scan"; exit 1; }
	@echo "PASS bench-tap-mutant: $$(grep -m1 '^ERROR .*IDCODE' $(TAP_MUTANT_DIR)/run.log)"

.PHONY: model-ref-test
model-ref-test: ## self-test of the reference model's arithmetic and hash
	python3 model/emb_ref.py selftest
