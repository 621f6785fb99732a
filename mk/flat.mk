# FLAT TIMING, CLOCK SKEW AND SLVT SHARE OF THE WHOLE UNIT
FLAT_DIR := $(BUILD)/flat
FLAT_RUN := $(FLAT_DIR)/run
FLAT_FAULT := $(FLAT_DIR)/fault
FLAT_THREADS ?= 3
FLAT_MODES ?= func shift capture bist
FLAT_CORNERS := SS FF
FLAT_SKEW_LIMIT := 100
FLAT_SLVT_LIMIT := 32

# Inputs are the final netlists and SPEF of both levels. Before those exist, flat-views writes
# stand-ins from earlier databases, and FLAT_VIEWS points every input at them:
#   make flat-views FLAT_SLICE_DB=build/emb_slice/route.odb FLAT_TOP_DB=build/scaup_emb/cts.odb
#   make flat-timing FLAT_VIEWS=build/flat/views
ifdef FLAT_VIEWS
FLAT_TOP_NETLIST ?= $(FLAT_VIEWS)/scaup_emb.v
FLAT_TOP_SPEF ?= $(FLAT_VIEWS)/scaup_emb.spef
FLAT_SLICE_NETLIST ?= $(FLAT_VIEWS)/emb_slice.v
FLAT_SLICE_SPEF ?= $(FLAT_VIEWS)/emb_slice.spef
endif
FLAT_TOP_NETLIST ?= $(BUILD)/scaup_emb/final.v
FLAT_TOP_SPEF ?= $(BUILD)/scaup_emb/final.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/emb_slice/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/emb_slice/final.spef
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)
FLAT_SDC = $(sort $(wildcard constraints/scaup_emb/*.sdc))
FLAT_SCRIPTS := tests/flat/timing.tcl tests/flat/arrivals.tcl
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_RUN)/$(mode)_$(corner)/timing.rpt))

.PHONY: flat-always
flat-always:

# The stamp changes only with the content of the inputs, so that a session reruns on a new netlist,
# SPEF or SDC and never on a date alone. A missing input stops here.
$(FLAT_RUN)/inputs.md5: flat-always
	@mkdir -p $(@D)
	@for file in $(FLAT_INPUTS); do [ -f $$file ] || { echo "FAIL missing input $$file"; exit 1; }; done
	@md5sum $(FLAT_INPUTS) $(FLAT_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SESSIONS
# One sta session for each mode and corner, with the slice netlist and SPEF on every copy. Each holds
# the whole unit in memory (about 9 GB), so flock lets only one run at a time, even under make -j.
# $(1) folder, $(2) mode, $(3) corner, $(4) SDC, $(5) extra Tcl sourced after the SDC
define flat_session
	@mkdir -p $(1)
	@rm -f $(1)/timing.rpt
	@echo "flat session $(2) $(3), log in $(1)/session.log"
	@flock $(FLAT_DIR)/session.lock env FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=$(4) FLAT_HOOK=$(5) \
	  FLAT_OUT=$(1) FLAT_ARRIVALS=$(if $(filter func,$(2)),1,0) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  /usr/bin/time -f 'FLAT %e s, peak memory %M kB' \
	  sta -no_splash -threads $(FLAT_THREADS) -exit tests/flat/timing.tcl > $(1)/session.log 2>&1; \
	status=$$?; \
	grep -E '^(FLAT|EDIT) ' $(1)/session.log | sed 's/^/  /'; \
	echo "  exit status $$status"; \
	if [ $$status -ne 0 ]; then grep -m 10 -E '^(Error|\[ERROR)' $(1)/session.log; rm -f $(1)/timing.rpt; exit 1; fi
endef

$(FLAT_RUN)/%/timing.rpt: $(FLAT_RUN)/inputs.md5 $(FLAT_SCRIPTS)
	$(call flat_session,$(@D),$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),constraints/scaup_emb/$(firstword $(subst _, ,$*)).sdc,)

# CHECKS
.PHONY: flat-timing
flat-timing: $(FLAT_SESSIONS) tests/flat/check_timing.tcl ## flat setup (SS) and hold (SS, FF) of the top and all slices in every mode
	tclsh tests/flat/check_timing.tcl $(FLAT_RUN) "$(FLAT_MODES)" "$(FLAT_CORNERS)"

.PHONY: clock-skew
clock-skew: $(FLAT_RUN)/func_SS/timing.rpt $(FLAT_RUN)/func_FF/timing.rpt tests/flat/check_skew.tcl ## clock arrival at every register of the unit; clk spread at most 100 ps
	tclsh tests/flat/check_skew.tcl $(FLAT_SKEW_LIMIT) $(FLAT_RUN)/func_SS/arrivals.txt $(FLAT_RUN)/func_FF/arrivals.txt

.PHONY: slvt-share
slvt-share: ## SLVT cells of each level and of the unit; at most 32%
	tclsh tests/flat/slvt_share.tcl $(FLAT_SLVT_LIMIT) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)

# STAND-IN VIEWS
FLAT_SLICE_DB ?= $(BUILD)/emb_slice/route.odb
FLAT_TOP_DB ?= $(BUILD)/scaup_emb/cts.odb

# $(1) database, $(2) level
define flat_view
	@mkdir -p $(FLAT_DIR)/views
	FLAT_DB=$(1) FLAT_NETLIST=$(FLAT_DIR)/views/$(2).v FLAT_SPEF=$(FLAT_DIR)/views/$(2).spef EMB_VT="LVT RVT SLVT" \
	  openroad -exit -no_splash -threads $(FLAT_THREADS) tests/flat/views.tcl > $(FLAT_DIR)/views/$(2).log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/views/$(2).log; exit 1; }
	@grep '^VIEWS' $(FLAT_DIR)/views/$(2).log
endef

.PHONY: flat-views
flat-views: ## stand-in netlists and SPEF for flat timing from FLAT_SLICE_DB and FLAT_TOP_DB
	$(call flat_view,$(FLAT_SLICE_DB),emb_slice)
	$(call flat_view,$(FLAT_TOP_DB),scaup_emb)

# FAULT CASES
# Flat timing must fail on a missing SPEF and on a report cut short. A copy of the func SDC with a
# 700 ps clock must fail setup at SS where the original passes it.
.PHONY: flat-timing-fault
flat-timing-fault: $(FLAT_RUN)/func_SS/timing.rpt ## flat timing must fail on a missing SPEF, a cut report and a tightened clock
	@mkdir -p $(FLAT_FAULT)/missing $(FLAT_FAULT)/cut/func_SS $(FLAT_FAULT)/tight
	@if $(MAKE) --no-print-directory flat-timing FLAT_SLICE_SPEF=$(FLAT_FAULT)/missing/emb_slice.spef \
	  > $(FLAT_FAULT)/missing/make.log 2>&1; then echo "FAIL flat timing ran without the slice SPEF"; exit 1; fi
	@grep 'FAIL missing input $(FLAT_FAULT)/missing/emb_slice.spef' $(FLAT_FAULT)/missing/make.log \
	  || { tail -n 5 $(FLAT_FAULT)/missing/make.log; echo "FAIL flat timing failed, but not on the missing SPEF"; exit 1; }
	@echo "PASS missing SPEF caught"
	cp $(FLAT_RUN)/func_SS/session.log $(FLAT_RUN)/func_SS/annotation.rpt $(FLAT_FAULT)/cut/func_SS/
	sed '/^== BOUNDARY hold/,$$d' $(FLAT_RUN)/func_SS/timing.rpt > $(FLAT_FAULT)/cut/func_SS/timing.rpt
	@if tclsh tests/flat/check_timing.tcl $(FLAT_FAULT)/cut func SS > $(FLAT_FAULT)/cut/check.log; then \
	  echo "FAIL the check passed a report without its boundary hold section"; exit 1; fi
	@grep "^FAIL func SS: no section 'BOUNDARY hold'" $(FLAT_FAULT)/cut/check.log \
	  || { cat $(FLAT_FAULT)/cut/check.log; echo "FAIL the check failed, but not on the missing section"; exit 1; }
	@echo "PASS cut report caught"
	@tclsh tests/flat/check_timing.tcl $(FLAT_RUN) func SS > $(FLAT_FAULT)/tight/original.log || true
	@if grep '^FAIL func SS setup' $(FLAT_FAULT)/tight/original.log; then \
	  echo "FAIL func setup at SS fails already on the original SDC, so the tight clock would show nothing"; exit 1; fi
	sed -f tests/cases/flat_tight_clock.sed constraints/scaup_emb/func.sdc > $(FLAT_FAULT)/tight/func.sdc
	@if cmp -s constraints/scaup_emb/func.sdc $(FLAT_FAULT)/tight/func.sdc; then \
	  echo "FAIL tests/cases/flat_tight_clock.sed changed nothing in func.sdc"; exit 1; fi
	$(call flat_session,$(FLAT_FAULT)/tight/func_SS,func,SS,$(FLAT_FAULT)/tight/func.sdc,)
	@if tclsh tests/flat/check_timing.tcl $(FLAT_FAULT)/tight func SS > $(FLAT_FAULT)/tight/check.log; then \
	  echo "FAIL the check passed a 700 ps clock"; exit 1; fi
	@grep '^FAIL func SS setup: all slack -' $(FLAT_FAULT)/tight/check.log \
	  || { cat $(FLAT_FAULT)/tight/check.log; echo "FAIL the check failed, but not on setup"; exit 1; }
	@echo "PASS flat-timing-fault: missing SPEF, cut report and tight clock are caught"

# The clock of g_slice[3] is made about 150 ps late in a func session at SS. The check must pass on
# the original session and fail on this one, with the latest register in that copy.
.PHONY: clock-skew-fault
clock-skew-fault: $(FLAT_RUN)/func_SS/timing.rpt tests/cases/skew_late_slice.tcl ## the skew check must fail with one slice clocked 150 ps late
	@mkdir -p $(FLAT_FAULT)/skew
	@tclsh tests/flat/check_skew.tcl $(FLAT_SKEW_LIMIT) $(FLAT_RUN)/func_SS/arrivals.txt > $(FLAT_FAULT)/skew/original.log \
	  || { grep -A 2 '^clk:' $(FLAT_FAULT)/skew/original.log; grep '^FAIL' $(FLAT_FAULT)/skew/original.log; \
	       echo "FAIL the skew check does not pass on the original at SS, so the late slice would show nothing"; exit 1; }
	$(call flat_session,$(FLAT_FAULT)/skew/func_SS,func,SS,constraints/scaup_emb/func.sdc,tests/cases/skew_late_slice.tcl)
	@if tclsh tests/flat/check_skew.tcl $(FLAT_SKEW_LIMIT) $(FLAT_FAULT)/skew/func_SS/arrivals.txt \
	  > $(FLAT_FAULT)/skew/check.log; then echo "FAIL the skew check passed a slice clocked late"; exit 1; fi
	@grep '^FAIL SS: clk spread .* against g_slice\[3\]\.u_slice/' $(FLAT_FAULT)/skew/check.log \
	  || { grep -A 14 '^clk:' $(FLAT_FAULT)/skew/check.log; echo "FAIL the check failed, but not on the late slice"; exit 1; }
	@echo "PASS clock-skew-fault: the late slice breaks the spread"

# Every RVT cell of a copy of the slice netlist becomes SLVT. The share must pass on the original and
# fail on the copy.
.PHONY: slvt-share-fault
slvt-share-fault: ## the SLVT share must fail on a slice netlist with its RVT cells made SLVT
	@mkdir -p $(FLAT_FAULT)/slvt
	sed -f tests/cases/slvt_rvt_to_slvt.sed $(FLAT_SLICE_NETLIST) > $(FLAT_FAULT)/slvt/emb_slice.v
	@if cmp -s $(FLAT_SLICE_NETLIST) $(FLAT_FAULT)/slvt/emb_slice.v; then \
	  echo "FAIL tests/cases/slvt_rvt_to_slvt.sed changed nothing in the slice netlist"; exit 1; fi
	@tclsh tests/flat/slvt_share.tcl $(FLAT_SLVT_LIMIT) $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) > $(FLAT_FAULT)/slvt/original.log \
	  || { cat $(FLAT_FAULT)/slvt/original.log; echo "FAIL the share does not pass on the original netlists"; exit 1; }
	@if tclsh tests/flat/slvt_share.tcl $(FLAT_SLVT_LIMIT) $(FLAT_TOP_NETLIST) $(FLAT_FAULT)/slvt/emb_slice.v \
	  > $(FLAT_FAULT)/slvt/fault.log; then cat $(FLAT_FAULT)/slvt/fault.log; echo "FAIL the share passed the swapped netlist"; exit 1; fi
	@grep '^FAIL SLVT is' $(FLAT_FAULT)/slvt/fault.log \
	  || { cat $(FLAT_FAULT)/slvt/fault.log; echo "FAIL the share failed, but not on SLVT"; exit 1; }
	@echo "PASS slvt-share-fault: the swapped netlist is over the limit"
