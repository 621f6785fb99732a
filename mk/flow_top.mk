# TOP LEVEL FLOW
TOP_BUILD := $(BUILD)/scaup_emb
TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/scaup_emb/base
TOP_THREADS ?= 4
TOP_VT := LVT RVT
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC = $(sort $(wildcard constraints/scaup_emb/*.sdc))
TOP_COMMON := flow/common/liberty.tcl flow/common/rc.tcl

# The slice abstract: its LEF and its slow Liberty view
TOP_SLICE_LEF ?= $(BUILD)/emb_slice/views/emb_slice.lef
TOP_SLICE_LIB ?= $(BUILD)/emb_slice/views/emb_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(BUILD)/emb_slice/views/emb_slice_fast.lib
TOP_STAGE_COMMON := flow/scaup_emb/corners.tcl flow/scaup_emb/procs.tcl

TOP_OPENROAD = TOP_BUILD=$(TOP_BUILD) EMB_VT="$(TOP_VT)" \
  SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) openroad -exit -no_splash -threads $(TOP_THREADS)

# A stamp is rewritten only when the md5 sums of its inputs or the settings
# change, so a stage reruns on a change of content alone.
define top_stamp
@mkdir -p $(@D)/logs
@{ md5sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-stamp-always
top-stamp-always:

# SYNTHESIS
.PHONY: top-synth
top-synth: $(TOP_BUILD)/synth.odb ## Synthesize the top with the slices as hardened macros (ORFS, Yosys)

$(TOP_BUILD)/synth.md5: top-stamp-always
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) flow/scaup_emb/config.mk flow/scaup_emb/synth_canonicalize.tcl $(TOP_SLICE_LEF) $(TOP_SLICE_LIB),$(TOP_VT) $(TOP_DONT_USE))

# The platform overwrites DONT_USE_CELLS in its own config, so it is given on the command line.
$(TOP_BUILD)/synth.odb: $(TOP_BUILD)/synth.md5
	rm -rf $(TOP_ORFS)
	MAKEFLAGS= $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/scaup_emb/config.mk \
	  WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) ASAP7_USE_VT="$(TOP_VT)" \
	  DONT_USE_CELLS='$(TOP_DONT_USE)' SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	  SLICE_SLOW_LIB=$(abspath $(TOP_SLICE_LIB)) synth > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/synth.log; exit 1; }
	cp $(TOP_ORFS)/reports/asap7/scaup_emb/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $@

# FLOORPLAN
.PHONY: top-floorplan
top-floorplan: $(TOP_BUILD)/floorplan.odb ## Slice ring, keep-out, channel blockages, taps and pins

$(TOP_BUILD)/floorplan.md5: $(TOP_BUILD)/synth.odb top-stamp-always
	$(call top_stamp,$(TOP_BUILD)/synth.v flow/common/lef.tcl $(TOP_COMMON) $(TOP_SLICE_LEF) flow/scaup_emb/floorplan.tcl,$(TOP_VT))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.md5
	$(TOP_OPENROAD) flow/scaup_emb/floorplan.tcl > $(TOP_BUILD)/logs/floorplan.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/floorplan.log; exit 1; }

# POWER GRID AND BUMPS
.PHONY: top-pdn
top-pdn: $(TOP_BUILD)/pdn.odb ## M1 to M9 grid, slice supply joins and the bump list for signoff

$(TOP_BUILD)/pdn.md5: $(TOP_BUILD)/floorplan.odb top-stamp-always
	$(call top_stamp,$(TOP_BUILD)/floorplan.odb flow/scaup_emb/pdn.tcl $(TOP_POWER_SOURCES),$(TOP_VT))

# The sign-off configuration takes the bumps' feed points from a committed copy of the list that
# this stage writes, below its two comment lines. The stage fails when the two differ.
TOP_POWER_SOURCES := signoff/scaup_emb_power.toml

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.md5
	$(TOP_OPENROAD) flow/scaup_emb/pdn.tcl > $(TOP_BUILD)/logs/pdn.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/pdn.log; exit 1; }
	@tail -n +3 $(TOP_POWER_SOURCES) | cmp -s - $(TOP_BUILD)/power_sources.toml \
	  || { echo "FAIL $(TOP_POWER_SOURCES) differs from $(TOP_BUILD)/power_sources.toml"; rm -f $@; exit 1; }

# PLACEMENT
.PHONY: top-place
top-place: $(TOP_BUILD)/place.odb ## Port buffers, global placement, repair, legalization, SS timing

$(TOP_BUILD)/place.md5: $(TOP_BUILD)/pdn.odb top-stamp-always
	$(call top_stamp,$(TOP_BUILD)/pdn.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_SLICE_LIB) flow/common/scan.tcl flow/scaup_emb/scan.tcl flow/scaup_emb/procs.tcl flow/scaup_emb/place.tcl,$(TOP_VT))

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.md5
	$(TOP_OPENROAD) flow/scaup_emb/place.tcl > $(TOP_BUILD)/logs/place.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/place.log; exit 1; }

# CLOCK TREE
.PHONY: top-cts
top-cts: $(TOP_BUILD)/cts.odb ## Clock trees against the slices' views, repair at SS and FF

$(TOP_BUILD)/cts.md5: $(TOP_BUILD)/place.odb top-stamp-always
	$(call top_stamp,$(TOP_BUILD)/place.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_STAGE_COMMON) flow/common/scan.tcl flow/scaup_emb/scan.tcl flow/scaup_emb/cts.tcl,$(TOP_VT))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.md5
	$(TOP_OPENROAD) flow/scaup_emb/cts.tcl > $(TOP_BUILD)/logs/cts.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/cts.log; exit 1; }

# GLOBAL ROUTE
.PHONY: top-groute
top-groute: $(TOP_BUILD)/groute_routed.odb ## Global route and the wires across the west column

$(TOP_BUILD)/groute_routed.md5: $(TOP_BUILD)/cts.odb top-stamp-always
	$(call top_stamp,$(TOP_BUILD)/cts.odb $(TOP_COMMON) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_STAGE_COMMON) flow/scaup_emb/groute.tcl,$(TOP_VT))

$(TOP_BUILD)/groute_routed.odb: $(TOP_BUILD)/groute_routed.md5
	$(TOP_OPENROAD) flow/scaup_emb/groute.tcl > $(TOP_BUILD)/logs/groute.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/groute.log; exit 1; }

.PHONY: top-grepair
top-grepair: $(TOP_BUILD)/groute.odb ## Setup repair by sizing and hold repair on the global route

$(TOP_BUILD)/groute.md5: $(TOP_BUILD)/groute_routed.odb top-stamp-always
	$(call top_stamp,$(TOP_BUILD)/groute_routed.odb $(TOP_BUILD)/groute_routed.segs $(TOP_COMMON) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_STAGE_COMMON) flow/scaup_emb/grepair.tcl,$(TOP_VT))

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.md5
	$(TOP_OPENROAD) flow/scaup_emb/grepair.tcl > $(TOP_BUILD)/logs/grepair.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/grepair.log; exit 1; }

# DETAILED ROUTE
# The router's result depends on its thread count, so the stage always runs
# on the same number.
TOP_ROUTE_THREADS := 12

.PHONY: top-route
top-route: $(TOP_BUILD)/route.odb ## Detailed route and antenna check

$(TOP_BUILD)/route.md5: $(TOP_BUILD)/groute.odb top-stamp-always
	$(call top_stamp,$(TOP_BUILD)/groute.odb flow/scaup_emb/route.tcl,$(TOP_ROUTE_THREADS))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.md5
	TOP_BUILD=$(TOP_BUILD) openroad -exit -no_splash -threads $(TOP_ROUTE_THREADS) flow/scaup_emb/route.tcl \
	  > $(TOP_BUILD)/logs/route.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/route.log; exit 1; }

# FINISHING
# The GDS is streamed from the DEF with the platform's KLayout technology and
# merges the slice's own GDS.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_SLICE_GDS ?= $(BUILD)/emb_slice/final.gds
TOP_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT),$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) $(abspath $(TOP_SLICE_LEF))
TOP_GDS_IN = $(foreach vt,$(TOP_VT),$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds) $(abspath $(TOP_SLICE_GDS))

.PHONY: top-final
top-final: $(TOP_BUILD)/final.gds ## Fill, final database, netlist, SPEF and GDS

$(TOP_BUILD)/final.md5: $(TOP_BUILD)/route.odb top-stamp-always
	$(call top_stamp,$(TOP_BUILD)/route.odb $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_STAGE_COMMON) flow/scaup_emb/final.tcl,$(TOP_VT))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.md5
	$(TOP_OPENROAD) flow/scaup_emb/final.tcl > $(TOP_BUILD)/logs/final.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/final.log; exit 1; }

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_SLICE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/final.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=scaup_emb -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TOP_GDS_IN)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/final.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/gds.log; exit 1; }

# PICTURES
.PHONY: top-final-image
top-final-image: $(TOP_BUILD)/final.png ## Picture of the routed top

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb flow/scaup_emb/final_image.tcl
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP_BUILD) openroad -exit -no_splash \
	  flow/scaup_emb/final_image.tcl > $(TOP_BUILD)/logs/final_image.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/final_image.log; exit 1; }

.PHONY: top-image
top-image: $(TOP_BUILD)/place.png ## Picture of the placed top

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/scaup_emb/image.tcl
	QT_QPA_PLATFORM=offscreen TOP_BUILD=$(TOP_BUILD) openroad -exit -no_splash \
	  flow/scaup_emb/image.tcl > $(TOP_BUILD)/logs/image.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/image.log; exit 1; }
