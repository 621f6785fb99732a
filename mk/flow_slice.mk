# SLICE FLOW
SLICE_BUILD := $(BUILD)/emb_slice
SLICE_ORFS := $(abspath $(SLICE_BUILD))/orfs
SLICE_RESULTS := $(SLICE_ORFS)/results/asap7/emb_slice/base
SLICE_VT := LVT RVT SLVT
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC = $(sort $(wildcard constraints/emb_slice/*.sdc))
SLICE_COMMON := flow/common/liberty.tcl flow/common/rc.tcl
SLICE_OPENROAD = EMB_BUILD=$(SLICE_BUILD) EMB_VT="$(SLICE_VT)" openroad -exit -no_splash -threads $(NUM_CORES)
SLICE_MODES := func shift capture bist
SLICE_CORNERS := SS TT FF

.PHONY: FORCE
FORCE:

# A stamp is rewritten only when the md5 sums of its inputs (and the settings given) change, so each
# stage reruns on a change of content, never on a date alone.
define content_stamp
@mkdir -p $(@D)
@{ md5sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
.PHONY: slice-synth
slice-synth: $(SLICE_BUILD)/synth.v ## Synthesize the slice (ORFS, Yosys)

$(SLICE_BUILD)/synth.md5: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) flow/emb_slice/config.mk,$(SLICE_VT) $(SLICE_DONT_USE))

# The platform overwrites DONT_USE_CELLS in its own config, so it is given on the command line.
$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.md5
	rm -rf $(SLICE_ORFS)
	mkdir -p $(SLICE_BUILD)/logs
	MAKEFLAGS= $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/emb_slice/config.mk \
	  WORK_HOME=$(SLICE_ORFS) NUM_CORES=$(NUM_CORES) ASAP7_USE_VT="$(SLICE_VT)" \
	  DONT_USE_CELLS='$(SLICE_DONT_USE)' synth > $(SLICE_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/synth.log; exit 1; }
	cp $(SLICE_ORFS)/reports/asap7/emb_slice/base/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt
	cp $(SLICE_RESULTS)/1_synth.odb $(SLICE_BUILD)/synth.odb
	cp $(SLICE_RESULTS)/1_2_yosys.v $@

# FLOORPLAN
.PHONY: slice-floorplan
slice-floorplan: $(SLICE_BUILD)/floorplan.odb ## Outline, macros, rows and taps

$(SLICE_BUILD)/floorplan.md5: $(SLICE_BUILD)/synth.v FORCE
	$(call content_stamp,$(SLICE_BUILD)/synth.v flow/common/lef.tcl $(SLICE_COMMON) $(SLICE_SDC) flow/emb_slice/floorplan.tcl,$(SLICE_VT))

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.md5
	$(SLICE_OPENROAD) flow/emb_slice/floorplan.tcl > $(SLICE_BUILD)/logs/floorplan.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/floorplan.log; exit 1; }

# POWER GRID AND PINS
.PHONY: slice-pdn
slice-pdn: $(SLICE_BUILD)/pdn.odb ## Power grid and pin placement

$(SLICE_BUILD)/pdn.md5: $(SLICE_BUILD)/floorplan.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/floorplan.odb $(SLICE_COMMON) flow/emb_slice/pdn.tcl,$(SLICE_VT))

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/pdn.md5
	$(SLICE_OPENROAD) flow/emb_slice/pdn.tcl > $(SLICE_BUILD)/logs/pdn.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/pdn.log; exit 1; }

# GLOBAL PLACEMENT
.PHONY: slice-global-place
slice-global-place: $(SLICE_BUILD)/global_place.odb ## Timing-driven global placement

$(SLICE_BUILD)/global_place.md5: $(SLICE_BUILD)/pdn.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/pdn.odb $(SLICE_COMMON) $(SLICE_SDC) flow/emb_slice/global_place.tcl,$(SLICE_VT))

$(SLICE_BUILD)/global_place.odb: $(SLICE_BUILD)/global_place.md5
	$(SLICE_OPENROAD) flow/emb_slice/global_place.tcl > $(SLICE_BUILD)/logs/global_place.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/global_place.log; exit 1; }

# SCAN, REPAIR AND LEGALIZATION
.PHONY: slice-place
slice-place: $(SLICE_BUILD)/place.odb ## Scan swap and chains, repair, detailed placement

$(SLICE_BUILD)/place.md5: $(SLICE_BUILD)/global_place.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/global_place.odb $(SLICE_COMMON) flow/common/scan.tcl $(SLICE_SDC) flow/emb_slice/place.tcl,$(SLICE_VT))

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/place.md5
	$(SLICE_OPENROAD) flow/emb_slice/place.tcl > $(SLICE_BUILD)/logs/place.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/place.log; exit 1; }

# TIMING AT PLACEMENT
.PHONY: slice-timing
slice-timing: $(foreach mode,$(SLICE_MODES),$(SLICE_BUILD)/reports/place_$(mode).rpt) ## Slow-corner timing of the placed slice, each mode

$(SLICE_BUILD)/reports/timing.md5: $(SLICE_BUILD)/place.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/place.odb $(SLICE_COMMON) $(SLICE_SDC) flow/emb_slice/timing.tcl,$(SLICE_VT))

$(SLICE_BUILD)/reports/place_%.rpt: $(SLICE_BUILD)/reports/timing.md5
	EMB_MODE=$* $(SLICE_OPENROAD) flow/emb_slice/timing.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

# ABSTRACT
.PHONY: slice-views
slice-views: $(SLICE_BUILD)/views/emb_slice.lef ## LEF and one Liberty view a corner

$(SLICE_BUILD)/views/views.md5: $(SLICE_BUILD)/place.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/place.odb $(SLICE_COMMON) $(SLICE_SDC) flow/emb_slice/views.tcl,$(SLICE_VT))

$(SLICE_BUILD)/views/emb_slice.lef: $(SLICE_BUILD)/views/views.md5
	for corner in $(SLICE_CORNERS); do \
	  EMB_CORNER=$$corner $(SLICE_OPENROAD) flow/emb_slice/views.tcl > $(SLICE_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

# PICTURE
.PHONY: slice-image
slice-image: $(SLICE_BUILD)/place.png ## Picture of the placed slice

$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/place.md5 $(SLICE_BUILD)/place.odb flow/emb_slice/image.tcl
	QT_QPA_PLATFORM=offscreen EMB_BUILD=$(SLICE_BUILD) openroad -exit -no_splash flow/emb_slice/image.tcl \
	  > $(SLICE_BUILD)/logs/image.log 2>&1 || { tail -30 $(SLICE_BUILD)/logs/image.log; exit 1; }

# CONSTRAINTS AND TAPS
.PHONY: slice-early
slice-early: $(SLICE_BUILD)/place.odb ## signoff's early checks on the placed slice
	signoff run signoff/emb_slice.toml --early $(SLICE_BUILD)/place.odb
