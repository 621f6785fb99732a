# REQUEST ARBITER EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv
EQUIV_REFERENCE := tests/cases/arbiter_two_pass.sv

# $(1) log, $(2) arbiter file. Fails on any $equiv cell left unproven.
arbiter_equiv = EQUIV_REFERENCE=$(EQUIV_REFERENCE) EQUIV_DESIGN=$(2) yosys -q -l $(1) -c tests/equiv/arbiter.tcl > /dev/null 2>&1

.PHONY: arbiter-equiv
arbiter-equiv: ## the request arbiter against its two-pass reference, proved equal register by register (Yosys)
	@mkdir -p $(EQUIV_DIR)
	@$(call arbiter_equiv,$(EQUIV_DIR)/arbiter.log,rtl/top/emb_request_arbiter.sv) \
	  || { grep -i 'error\|unproven' $(EQUIV_DIR)/arbiter.log | tail -n 5; echo "FAIL arbiter-equiv"; exit 1; }
	@grep 'Of those cells' $(EQUIV_DIR)/arbiter.log | tail -n 1
	@echo "PASS arbiter-equiv"

# FAULT CASE
# A build copy of the arbiter puts the slices without their priority_mask bit
# first. The proof must fail on it with cells left unproven.
EQUIV_FAULT := $(EQUIV_DIR)/fault

.PHONY: arbiter-equiv-fault
arbiter-equiv-fault: ## the arbiter equivalence must fail on a copy with the priority groups swapped
	@mkdir -p $(EQUIV_FAULT)
	@$(call arbiter_equiv,$(EQUIV_FAULT)/original.log,rtl/top/emb_request_arbiter.sv) \
	  || { echo "FAIL the arbiter equivalence does not pass on the RTL"; exit 1; }
	sed -f tests/cases/arbiter_masked_last.sed rtl/top/emb_request_arbiter.sv > $(EQUIV_FAULT)/emb_request_arbiter.sv
	@if cmp -s rtl/top/emb_request_arbiter.sv $(EQUIV_FAULT)/emb_request_arbiter.sv; then \
	  echo "FAIL tests/cases/arbiter_masked_last.sed changed nothing in emb_request_arbiter.sv"; exit 1; fi
	@if $(call arbiter_equiv,$(EQUIV_FAULT)/fault.log,$(EQUIV_FAULT)/emb_request_arbiter.sv); then \
	  echo "FAIL the arbiter equivalence passed the swapped priority groups"; exit 1; fi
	@grep -q 'unproven \$$equiv cells' $(EQUIV_FAULT)/fault.log \
	  || { tail -n 5 $(EQUIV_FAULT)/fault.log; echo "FAIL the arbiter equivalence failed, but not in the proof"; exit 1; }
	@grep 'Of those cells' $(EQUIV_FAULT)/fault.log | tail -n 1
	@echo "PASS arbiter-equiv-fault: the swapped priority groups leave cells unproven"
