# SIGN-OFF
# Every check of the installed signoff command on each level, slice first. The routed databases and GDS
# that [files] names come from the routing stages, which the flow does not have yet, so this target
# fails at those checks until they exist.
SIGNOFF_CORES ?= 8

.PHONY: signoff
signoff: slice-place slice-views top-place ## every sign-off check at both levels (hours)
	signoff run signoff/emb_slice.toml -j $(SIGNOFF_CORES)
	signoff run signoff/scaup_emb.toml -j $(SIGNOFF_CORES)

.PHONY: signoff-function
signoff-function: ## bench and mutants at both levels, as CI runs them
	signoff run signoff/scaup_emb.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function_scaup_emb
	signoff run signoff/emb_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function_emb_slice
