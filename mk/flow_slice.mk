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

# CLOCK TREE
SLICE_CORNERS_TCL := flow/emb_slice/corners.tcl flow/emb_slice/procs.tcl

.PHONY: slice-cts
slice-cts: $(SLICE_BUILD)/cts.odb ## Clock tree, SRAM clocks on it, setup and hold repair at SS and FF

$(SLICE_BUILD)/cts.md5: $(SLICE_BUILD)/place.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/place.odb $(SLICE_CORNERS_TCL) $(SLICE_COMMON) $(SLICE_SDC) flow/common/scan.tcl flow/emb_slice/cts.tcl,$(SLICE_VT))

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.md5
	$(SLICE_OPENROAD) flow/emb_slice/cts.tcl > $(SLICE_BUILD)/logs/cts.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/cts.log; exit 1; }

# GLOBAL ROUTE
.PHONY: slice-global-route
slice-global-route: $(SLICE_BUILD)/global_route.odb ## Global route with congestion report, repair on its parasitics

$(SLICE_BUILD)/global_route.md5: $(SLICE_BUILD)/cts.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/cts.odb $(SLICE_CORNERS_TCL) $(SLICE_COMMON) $(SLICE_SDC) flow/emb_slice/global_route.tcl,$(SLICE_VT))

$(SLICE_BUILD)/global_route.odb: $(SLICE_BUILD)/global_route.md5
	$(SLICE_OPENROAD) flow/emb_slice/global_route.tcl > $(SLICE_BUILD)/logs/global_route.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/global_route.log; exit 1; }

# DETAILED ROUTE
# The router's result depends on its thread count, so the stage always runs on the same number.
SLICE_ROUTE_THREADS := 8

.PHONY: slice-route
slice-route: $(SLICE_BUILD)/route.odb ## Detailed route and antenna check

$(SLICE_BUILD)/route.md5: $(SLICE_BUILD)/global_route.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/global_route.odb flow/emb_slice/route.tcl,$(SLICE_ROUTE_THREADS))

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.md5
	EMB_BUILD=$(SLICE_BUILD) openroad -exit -no_splash -threads $(SLICE_ROUTE_THREADS) flow/emb_slice/route.tcl \
	  > $(SLICE_BUILD)/logs/route.log 2>&1 || { tail -30 $(SLICE_BUILD)/logs/route.log; exit 1; }

# FINISHING
# The GDS is streamed from the DEF with the platform's KLayout technology, whose LEF paths are taken
# from the DEF's folder. The fakerams have no layout and stay empty cells.
SLICE_KIT := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS = $(SLICE_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(SLICE_VT),$(SLICE_KIT)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
  $(SLICE_KIT)/lef/fakeram_256x128.lef $(SLICE_KIT)/lef/fakeram7_256x32.lef
SLICE_GDS = $(foreach vt,$(SLICE_VT),$(SLICE_KIT)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

.PHONY: slice-final
slice-final: $(SLICE_BUILD)/final.gds ## Threshold swaps, fill, final database, netlist, SPEF and GDS

# Setup is repaired on the extracted route by threshold swaps alone, which leave the routing as it is.
$(SLICE_BUILD)/post_route.md5: $(SLICE_BUILD)/route.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/route.odb $(SLICE_CORNERS_TCL) $(SLICE_COMMON) $(SLICE_SDC) flow/emb_slice/post_route.tcl,$(SLICE_VT))

$(SLICE_BUILD)/route_swaps.txt: $(SLICE_BUILD)/post_route.md5
	$(SLICE_OPENROAD) flow/emb_slice/post_route.tcl > $(SLICE_BUILD)/logs/post_route.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/post_route.log; exit 1; }

# SLEW ECO
# Drivers left near the slew limit are resized on the routed database, and their nets routed again.
# The router can stop on a pin without an access point that the ECO did not touch (DRT-1231). Such
# pins are taken from the log, and up to three more tries route their nets and their neighbours'
# again. The stage does not finish yet (run record 017), so the finishing stage still reads route.odb.
.PHONY: slice-eco
slice-eco: $(SLICE_BUILD)/route_eco.odb ## Slew ECO on the routed slice (does not finish yet)

$(SLICE_BUILD)/eco.md5: $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/route_swaps.txt FORCE
	$(call content_stamp,$(SLICE_BUILD)/route.odb $(SLICE_BUILD)/route_resizes.txt $(SLICE_CORNERS_TCL) flow/emb_slice/eco.tcl,$(SLICE_VT) $(SLICE_ROUTE_THREADS))

SLICE_ECO = EMB_BUILD=$(SLICE_BUILD) EMB_VT="$(SLICE_VT)" openroad -exit -no_splash -threads $(SLICE_ROUTE_THREADS) flow/emb_slice/eco.tcl

$(SLICE_BUILD)/route_eco.odb: $(SLICE_BUILD)/eco.md5
	rm -f $(SLICE_BUILD)/route_access.txt $@
	@for try in 1 2 3 4; do \
	  echo "ECO try $$try, log in $(SLICE_BUILD)/logs/eco_$$try.log"; \
	  $(SLICE_ECO) > $(SLICE_BUILD)/logs/eco_$$try.log 2>&1 && exit 0; \
	  found=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(SLICE_BUILD)/logs/eco_$$try.log | sed 's/\\//g'); \
	  [ -n "$$found" ] || { tail -30 $(SLICE_BUILD)/logs/eco_$$try.log; exit 1; }; \
	  echo "$$found" >> $(SLICE_BUILD)/route_access.txt; \
	done; echo "ECO: still a pin without an access point after 4 tries"; exit 1

$(SLICE_BUILD)/final.md5: $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/route_swaps.txt FORCE
	$(call content_stamp,$(SLICE_BUILD)/route.odb $(SLICE_BUILD)/route_swaps.txt $(SLICE_CORNERS_TCL) $(SLICE_SDC) flow/emb_slice/final.tcl,$(SLICE_VT))

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/final.md5
	$(SLICE_OPENROAD) flow/emb_slice/final.tcl > $(SLICE_BUILD)/logs/final.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/final.log; exit 1; }

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_KIT)/KLayout/asap7.lyt \
	  --output $(SLICE_BUILD)/final.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=emb_slice -rd in_def=$(SLICE_BUILD)/final.def \
	  -rd in_files="$(SLICE_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/final.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/gds.log; exit 1; }

.PHONY: slice-final-image
slice-final-image: $(SLICE_BUILD)/final.png ## Picture of the routed slice

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.odb flow/emb_slice/final_image.tcl
	QT_QPA_PLATFORM=offscreen EMB_BUILD=$(SLICE_BUILD) openroad -exit -no_splash flow/emb_slice/final_image.tcl \
	  > $(SLICE_BUILD)/logs/final_image.log 2>&1 || { tail -30 $(SLICE_BUILD)/logs/final_image.log; exit 1; }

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

$(SLICE_BUILD)/views/views.md5: $(SLICE_BUILD)/final.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef $(SLICE_COMMON) $(SLICE_SDC) flow/emb_slice/views.tcl,$(SLICE_VT))

$(SLICE_BUILD)/views/emb_slice.lef: $(SLICE_BUILD)/views/views.md5
	for corner in $(SLICE_CORNERS); do \
	  EMB_CORNER=$$corner $(SLICE_OPENROAD) flow/emb_slice/views.tcl > $(SLICE_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

# Views of the placed slice, for the top's synthesis and placement in CI
.PHONY: slice-place-views
slice-place-views: $(SLICE_BUILD)/views_place/emb_slice.lef ## LEF and Liberty views of the placed slice (estimated wires)

$(SLICE_BUILD)/views_place/views.md5: $(SLICE_BUILD)/place.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/place.odb $(SLICE_COMMON) $(SLICE_SDC) flow/emb_slice/views.tcl,$(SLICE_VT))

$(SLICE_BUILD)/views_place/emb_slice.lef: $(SLICE_BUILD)/views_place/views.md5
	for corner in $(SLICE_CORNERS); do \
	  EMB_VIEW_SOURCE=place EMB_CORNER=$$corner $(SLICE_OPENROAD) flow/emb_slice/views.tcl > $(SLICE_BUILD)/logs/views_place_$$corner.log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/logs/views_place_$$corner.log; exit 1; }; \
	done

# Views of the slice's tree database. The top's tree must be built against these or the final
# views: a placed slice's clock pin carries every register's clock input (4,387 fF, run 018).
.PHONY: slice-cts-views
slice-cts-views: $(SLICE_BUILD)/views_cts/emb_slice.lef ## LEF and Liberty views of the slice's tree database (estimated wires)

$(SLICE_BUILD)/views_cts/views.md5: $(SLICE_BUILD)/cts.odb FORCE
	$(call content_stamp,$(SLICE_BUILD)/cts.odb $(SLICE_COMMON) $(SLICE_SDC) flow/emb_slice/views.tcl,$(SLICE_VT))

$(SLICE_BUILD)/views_cts/emb_slice.lef: $(SLICE_BUILD)/views_cts/views.md5
	for corner in $(SLICE_CORNERS); do \
	  EMB_VIEW_SOURCE=cts EMB_CORNER=$$corner $(SLICE_OPENROAD) flow/emb_slice/views.tcl > $(SLICE_BUILD)/logs/views_cts_$$corner.log 2>&1 \
	    || { tail -30 $(SLICE_BUILD)/logs/views_cts_$$corner.log; exit 1; }; \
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

# GUARDS OF THE ABSTRACT
SLICE_VIEWS_FAULT := $(SLICE_BUILD)/views_fault

.PHONY: slice-views-fault
slice-views-fault: $(SLICE_BUILD)/place.odb ## the abstract must stop on a slice wire on the top's M6 and on a slice without M6 blockage
	@rm -rf $(SLICE_VIEWS_FAULT)
	@for kind in wire unblocked; do \
	  mkdir -p $(SLICE_VIEWS_FAULT)/$$kind; \
	  FAULT_KIND=$$kind FAULT_SOURCE_DB=$(SLICE_BUILD)/place.odb FAULT_RESULT_DB=$(SLICE_VIEWS_FAULT)/$$kind/place.odb \
	    openroad -exit -no_splash tests/cases/views_hidden_wire.tcl > $(SLICE_VIEWS_FAULT)/$$kind.log 2>&1 \
	    || { tail -5 $(SLICE_VIEWS_FAULT)/$$kind.log; exit 1; }; \
	  if EMB_BUILD=$(SLICE_VIEWS_FAULT)/$$kind EMB_VT="$(SLICE_VT)" EMB_VIEW_SOURCE=place EMB_CORNER=SS \
	      openroad -exit -no_splash flow/emb_slice/views.tcl >> $(SLICE_VIEWS_FAULT)/$$kind.log 2>&1; then \
	    echo "FAIL slice-views-fault: the abstract was written for the $$kind case"; exit 1; fi; \
	done
	@grep -q 'signal wire shapes on M6 where the top routes' $(SLICE_VIEWS_FAULT)/wire.log \
	  || { tail -5 $(SLICE_VIEWS_FAULT)/wire.log; echo "FAIL slice-views-fault: the wire case stopped for another reason"; exit 1; }
	@grep -q 'no M6 blockage in the slice' $(SLICE_VIEWS_FAULT)/unblocked.log \
	  || { tail -5 $(SLICE_VIEWS_FAULT)/unblocked.log; echo "FAIL slice-views-fault: the unblocked case stopped for another reason"; exit 1; }
	@echo "PASS slice-views-fault: both cases stop the abstract"
