# FLOORPLAN AND SCAN TARGETS
CHECK_DIR := $(BUILD)/check
CHECK_SLICE_PLACE ?= $(BUILD)/emb_slice/place.odb
CHECK_SLICE_FLOORPLAN ?= $(BUILD)/emb_slice/floorplan.odb
CHECK_TOP_PLACE ?= $(BUILD)/scaup_emb/place.odb
CHECK_TOP_BUMPS ?= $(BUILD)/scaup_emb/bumps.csv
CHECK_SLICE_SETTINGS = flow/emb_slice/config.mk mk/flow_slice.mk $(sort $(wildcard flow/emb_slice/*.tcl flow/common/*.tcl))
CHECK_TOP_SETTINGS = flow/scaup_emb/config.mk mk/flow_top.mk $(sort $(wildcard flow/scaup_emb/*.tcl))
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 1 tests/check_floorplan.tcl

check_slice = CHECK_LEVEL=emb_slice CHECK_PLACE_DB=$(1) CHECK_FLOORPLAN_DB=$(CHECK_SLICE_FLOORPLAN) \
  CHECK_SETTINGS="$(CHECK_SLICE_SETTINGS)" $(CHECK_OPENROAD)
check_top = CHECK_LEVEL=scaup_emb CHECK_PLACE_DB=$(CHECK_TOP_PLACE) CHECK_BUMPS=$(CHECK_TOP_BUMPS) \
  CHECK_SLICE_DB=$(CHECK_SLICE_PLACE) CHECK_SETTINGS="$(CHECK_TOP_SETTINGS)" $(CHECK_OPENROAD)

.PHONY: check-floorplan
check-floorplan: ## placed databases and flow settings against the floorplan and scan targets
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; status=0; \
	$(call check_slice,$(CHECK_SLICE_PLACE)) 2>&1 | tee $(CHECK_DIR)/floorplan_emb_slice.log || status=1; \
	$(check_top) 2>&1 | tee $(CHECK_DIR)/floorplan_scaup_emb.log || status=1; \
	exit $$status

.PHONY: check-floorplan-slice
check-floorplan-slice: ## the placed slice and its flow settings against the floorplan and scan targets
	@mkdir -p $(CHECK_DIR)
	@set -o pipefail; $(call check_slice,$(CHECK_SLICE_PLACE)) 2>&1 | tee $(CHECK_DIR)/floorplan_emb_slice.log

# FAULT CASES
# One fakeram of a copy of the placed slice is mirrored in place, and in a
# second copy one north-edge port moves to the east edge. The check must pass
# each item on the original and fail it on its copy.
CHECK_FAULT_DB := $(CHECK_DIR)/fault_macro_turned.odb
CHECK_PIN_FAULT_DB := $(CHECK_DIR)/fault_pin_moved.odb

.PHONY: check-floorplan-fault
check-floorplan-fault: ## the floorplan check must fail on a slice with a turned macro or a port on the wrong edge
	@mkdir -p $(CHECK_DIR)
	FAULT_SOURCE_DB=$(CHECK_SLICE_PLACE) FAULT_RESULT_DB=$(CHECK_FAULT_DB) \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/floorplan_macro_turned.tcl
	@$(call check_slice,$(CHECK_SLICE_PLACE)) > $(CHECK_DIR)/fault_original.log 2>&1 || true
	@grep -q '^PASS slice_macro_orientation:' $(CHECK_DIR)/fault_original.log \
	  || { grep 'slice_macro_orientation\|^Error' $(CHECK_DIR)/fault_original.log; \
	       echo "FAIL the original slice does not pass slice_macro_orientation"; exit 1; }
	@if $(call check_slice,$(CHECK_FAULT_DB)) > $(CHECK_DIR)/fault_turned.log 2>&1; then \
	  echo "FAIL the check passed a slice with a turned macro"; exit 1; fi
	@grep '^FAIL slice_macro_orientation:' $(CHECK_DIR)/fault_turned.log \
	  || { tail -n 5 $(CHECK_DIR)/fault_turned.log; echo "FAIL the check failed, but not on slice_macro_orientation"; exit 1; }
	@echo "PASS check-floorplan-fault: the turned macro fails slice_macro_orientation"
	FAULT_SOURCE_DB=$(CHECK_SLICE_PLACE) FAULT_RESULT_DB=$(CHECK_PIN_FAULT_DB) \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/floorplan_pin_moved.tcl
	@grep -q '^PASS slice_pins_inner_edges:' $(CHECK_DIR)/fault_original.log \
	  || { grep 'pins_inner_edges\|^Error' $(CHECK_DIR)/fault_original.log; \
	       echo "FAIL the original slice does not pass slice_pins_inner_edges"; exit 1; }
	@if $(call check_slice,$(CHECK_PIN_FAULT_DB)) > $(CHECK_DIR)/fault_pin_moved.log 2>&1; then \
	  echo "FAIL the check passed a slice with a port on the wrong edge"; exit 1; fi
	@grep '^FAIL slice_pins_inner_edges:' $(CHECK_DIR)/fault_pin_moved.log \
	  || { tail -n 5 $(CHECK_DIR)/fault_pin_moved.log; echo "FAIL the check failed, but not on slice_pins_inner_edges"; exit 1; }
	@echo "PASS check-floorplan-fault: the moved port fails slice_pins_inner_edges"

# One cell of a copy of the placed top moves into the west vertical channel.
# The check must pass channel_cells on the original and fail it on the copy.
CHECK_CHANNEL_FAULT_DB := $(CHECK_DIR)/fault_channel_cell.odb

.PHONY: check-floorplan-fault-top
check-floorplan-fault-top: ## the floorplan check must fail on a placed top with a cell in a channel that stays free
	@mkdir -p $(CHECK_DIR)
	FAULT_SOURCE_DB=$(CHECK_TOP_PLACE) FAULT_RESULT_DB=$(CHECK_CHANNEL_FAULT_DB) \
	  openroad -exit -no_init -no_splash -threads 1 tests/cases/floorplan_channel_cell.tcl
	@$(check_top) > $(CHECK_DIR)/fault_top_original.log 2>&1 || true
	@grep -q '^PASS top_channel_cells:' $(CHECK_DIR)/fault_top_original.log \
	  || { grep 'channel_cells\|^Error' $(CHECK_DIR)/fault_top_original.log; \
	       echo "FAIL the original top does not pass top_channel_cells"; exit 1; }
	@if $(subst $(CHECK_TOP_PLACE),$(CHECK_CHANNEL_FAULT_DB),$(check_top)) > $(CHECK_DIR)/fault_channel_cell.log 2>&1; then \
	  echo "FAIL the check passed a top with a cell in a channel"; exit 1; fi
	@grep '^FAIL top_channel_cells:' $(CHECK_DIR)/fault_channel_cell.log \
	  || { tail -n 5 $(CHECK_DIR)/fault_channel_cell.log; echo "FAIL the check failed, but not on top_channel_cells"; exit 1; }
	@echo "PASS check-floorplan-fault-top: the cell in the channel fails top_channel_cells"

# CHAINS ON THE BUILT TREE
# Outside CI: the check on the top after its clock tree stage, where the
# lockup latches are counted between the tree's leaf nets. Only the scan
# items are judged there. In two copies one latch is taken out of its chain
# or moved onto the capturing flop's leaf net, and the check must fail
# scan_latches on each.
CHECK_TOP_TREE ?= $(BUILD)/scaup_emb/cts.odb
CHECK_LATCH_FAULTS := removed reclocked
check_top_tree = $(subst $(CHECK_TOP_PLACE),$(1),$(check_top))

.PHONY: check-scan-tree
check-scan-tree: ## the top after its clock tree: chains, and a lockup latch at every crossing between leaf nets
	@mkdir -p $(CHECK_DIR)
	@$(call check_top_tree,$(CHECK_TOP_TREE)) > $(CHECK_DIR)/scan_tree.log 2>&1 || true
	@grep '^[A-Z]* top_\(chains\|scan_latches\):\|^Error' $(CHECK_DIR)/scan_tree.log
	@grep -q '^PASS top_chains:' $(CHECK_DIR)/scan_tree.log \
	  && grep -q '^PASS top_scan_latches: .* leaf nets of the built tree' $(CHECK_DIR)/scan_tree.log \
	  || { echo "FAIL check-scan-tree: $(CHECK_TOP_TREE)"; exit 1; }
	@echo "PASS check-scan-tree: $(CHECK_TOP_TREE)"

.PHONY: check-scan-tree-fault
check-scan-tree-fault: check-scan-tree ## the tree's scan check must fail on a top with one lockup latch removed or on the wrong leaf net
	@for kind in $(CHECK_LATCH_FAULTS); do \
	  copy=$(CHECK_DIR)/fault_latch_$$kind.odb; \
	  FAULT_KIND=$$kind FAULT_SOURCE_DB=$(CHECK_TOP_TREE) FAULT_RESULT_DB=$$copy \
	    openroad -exit -no_init -no_splash -threads 1 tests/cases/scan_latch_fault.tcl > $(CHECK_DIR)/fault_latch_$$kind.edit.log 2>&1; \
	  grep '^EDIT' $(CHECK_DIR)/fault_latch_$$kind.edit.log || { tail -n 5 $(CHECK_DIR)/fault_latch_$$kind.edit.log; exit 1; }; \
	  if $(call check_top_tree,$$copy) > $(CHECK_DIR)/fault_latch_$$kind.log 2>&1; then \
	    echo "FAIL the check passed a top with the latch $$kind"; exit 1; fi; \
	  grep '^FAIL top_scan_latches:' $(CHECK_DIR)/fault_latch_$$kind.log \
	    || { tail -n 5 $(CHECK_DIR)/fault_latch_$$kind.log; echo "FAIL the check failed, but not on top_scan_latches"; exit 1; }; \
	  echo "PASS check-scan-tree-fault: the latch $$kind fails top_scan_latches"; \
	done

# The same check on the slice after its clock tree stage, and the same two
# faults in copies of it.
CHECK_SLICE_TREE ?= $(BUILD)/emb_slice/cts.odb

.PHONY: check-scan-tree-slice
check-scan-tree-slice: ## the slice after its clock tree: chains, and a lockup latch at every crossing between leaf nets
	@mkdir -p $(CHECK_DIR)
	@$(call check_slice,$(CHECK_SLICE_TREE)) > $(CHECK_DIR)/scan_tree_slice.log 2>&1 || true
	@grep '^[A-Z]* slice_\(chains\|scan_latches\):\|^Error' $(CHECK_DIR)/scan_tree_slice.log
	@grep -q '^PASS slice_chains:' $(CHECK_DIR)/scan_tree_slice.log \
	  && grep -q '^PASS slice_scan_latches: .* leaf nets of the built tree' $(CHECK_DIR)/scan_tree_slice.log \
	  || { echo "FAIL check-scan-tree-slice: $(CHECK_SLICE_TREE)"; exit 1; }
	@echo "PASS check-scan-tree-slice: $(CHECK_SLICE_TREE)"

.PHONY: check-scan-tree-slice-fault
check-scan-tree-slice-fault: check-scan-tree-slice ## the tree's scan check must fail on a slice with one lockup latch removed or on the wrong leaf net
	@for kind in $(CHECK_LATCH_FAULTS); do \
	  copy=$(CHECK_DIR)/fault_slice_latch_$$kind.odb; \
	  FAULT_KIND=$$kind FAULT_SOURCE_DB=$(CHECK_SLICE_TREE) FAULT_RESULT_DB=$$copy \
	    openroad -exit -no_init -no_splash -threads 1 tests/cases/scan_latch_fault.tcl > $(CHECK_DIR)/fault_slice_latch_$$kind.edit.log 2>&1; \
	  grep '^EDIT' $(CHECK_DIR)/fault_slice_latch_$$kind.edit.log || { tail -n 5 $(CHECK_DIR)/fault_slice_latch_$$kind.edit.log; exit 1; }; \
	  if $(call check_slice,$$copy) > $(CHECK_DIR)/fault_slice_latch_$$kind.log 2>&1; then \
	    echo "FAIL the check passed a slice with the latch $$kind"; exit 1; fi; \
	  grep '^FAIL slice_scan_latches:' $(CHECK_DIR)/fault_slice_latch_$$kind.log \
	    || { tail -n 5 $(CHECK_DIR)/fault_slice_latch_$$kind.log; echo "FAIL the check failed, but not on slice_scan_latches"; exit 1; }; \
	  echo "PASS check-scan-tree-slice-fault: the latch $$kind fails slice_scan_latches"; \
	done
