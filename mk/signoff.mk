# SIGN-OFF
# Every level is rebuilt to GDS, slice first, and the installed signoff command runs on each. The
# project's own checks then run on the final netlists and databases: the scan shift through every
# chain, the BIST run through the TAP, the four-state reset run, flat timing and clock skew across the
# hierarchy, and the SLVT share.
SIGNOFF_CORES ?= 8
SIGNOFF_FINAL := SCAN_SLICE_DB=$(BUILD)/emb_slice/final.odb SCAN_TOP_DB=$(BUILD)/scaup_emb/final.odb \
  FOURSTATE_TOP_NETLIST=$(BUILD)/scaup_emb/final.v FOURSTATE_SLICE_NETLIST=$(BUILD)/emb_slice/final.v

.PHONY: signoff
signoff: slice-final slice-views top-final ## every level to GDS, every sign-off check and the project's own checks (hours)
	signoff run signoff/emb_slice.toml -j $(SIGNOFF_CORES)
	signoff run signoff/scaup_emb.toml -j $(SIGNOFF_CORES)
	$(MAKE) $(SIGNOFF_FINAL) scan-report-top scan-shift-slice scan-shift-top bist-netlist fourstate
	$(MAKE) flat-timing clock-skew slvt-share

.PHONY: signoff-function
signoff-function: ## bench and mutants at both levels, as CI runs them
	signoff run signoff/scaup_emb.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function_scaup_emb
	signoff run signoff/emb_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function_emb_slice
