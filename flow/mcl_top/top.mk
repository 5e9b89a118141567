# TOP LEVEL
# The top reads the slice's abstract and timing views beside the cells, so
# its layout stages run scripts of their own in flow/mcl_top/. Synthesis is
# the shared one. SLICE_VIEWS and SLICE_CHAINS can name other views and
# another chain file than the slice's own run.

SLICE_VIEWS ?= $(BUILD)/mcl_slice/views
SLICE_CHAINS ?= $(BUILD)/mcl_slice/place/scan_chains.tsv

# The slice's own run is built first unless other views are named.
SLICE_BUILT = $(if $(filter $(BUILD)/mcl_slice/views,$(SLICE_VIEWS)),$(BUILD)/mcl_slice/views/done)

mcl_top_VIEWS = $(SLICE_VIEWS)/mcl_slice.lef $(SLICE_VIEWS)/mcl_slice_SS.lib $(SLICE_VIEWS)/mcl_slice_FF.lib \
  $(SLICE_VIEWS)/mcl_slice_SS.insertion $(SLICE_VIEWS)/mcl_slice_FF.insertion
mcl_top_BASE = $(FLOW_BASE) flow/mcl_top/setup.tcl flow/mcl_top/checks.tcl
mcl_top_floorplan_inputs = $(BUILD)/mcl_top/synth/mcl_top.v $(SDC_FILES) $(mcl_top_BASE) $(mcl_top_VIEWS) \
  flow/mcl_top/floorplan_stage.tcl flow/mcl_top/floorplan.tcl flow/mcl_top/pdn.tcl scripts/scan_swap.tcl
mcl_top_place_inputs = $(BUILD)/mcl_top/floorplan/mcl_top.odb $(SDC_FILES) $(mcl_top_BASE) $(mcl_top_VIEWS) \
  $(SLICE_CHAINS) flow/mcl_top/place_stage.tcl flow/mcl_top/paths.tcl scripts/top_scan_stitch.tcl

# STAGE INPUTS
$(BUILD)/mcl_top/floorplan/inputs.sha: $(BUILD)/%/floorplan/inputs.sha: $(BUILD)/%/synth/done $(SLICE_BUILT) FORCE
	$(call sums,$@,$(mcl_top_floorplan_inputs))
$(BUILD)/mcl_top/place/inputs.sha: $(BUILD)/%/place/inputs.sha: $(BUILD)/%/floorplan/done FORCE
	$(call sums,$@,$(mcl_top_place_inputs))

# LAYOUT
define top_stage
	@echo "$(2) of $(1)"
	@rm -f $(BUILD)/$(1)/$(2)/checks.rpt
	@BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=constraints/$(1).func.sdc \
	  SLICE_VIEWS=$(SLICE_VIEWS) SLICE_CHAINS=$(SLICE_CHAINS) \
	  $(PNR_RUN) flow/$(1)/$(2)_stage.tcl > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }
	@touch $(BUILD)/$(1)/$(2)/done
endef

$(BUILD)/mcl_top/floorplan/done: $(BUILD)/%/floorplan/done: $(BUILD)/%/floorplan/inputs.sha
	$(call top_stage,$*,floorplan)
	@cat $(@D)/checks.rpt
$(BUILD)/mcl_top/place/done: $(BUILD)/%/place/done: $(BUILD)/%/place/inputs.sha
	$(call top_stage,$*,place)
	@head -3 $(@D)/timing.rpt

# PICTURE
# The top's picture needs the slice's abstract beside the cells.
STAGE ?= place
.PHONY: top-picture
top-picture: $(BUILD)/mcl_top/$(STAGE)/done
	@BLOCK=mcl_top BUILD_DIR=$(BUILD)/mcl_top STAGE=$(STAGE) SLICE_VIEWS=$(SLICE_VIEWS) \
	  $(VIEWER_RUN) flow/mcl_top/picture.tcl > $(BUILD)/mcl_top/$(STAGE)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/mcl_top/$(STAGE)/picture.log; exit 1; }
	@echo "$(BUILD)/mcl_top/$(STAGE)/mcl_top.png"

# CLOCK TREE, ROUTING AND FINAL STAGE
# The tree builds the registers' trees with the slices' clock pins taken off,
# then the designed arm trunks and the delay line that balances the two. The
# final stage streams the top's GDS with the slice's GDS merged in.
SLICE_GDS ?= $(BUILD)/mcl_slice/final/mcl_slice.gds
mcl_top_cts_inputs = $(BUILD)/mcl_top/place/mcl_top.odb $(SDC_FILES) $(mcl_top_BASE) $(mcl_top_VIEWS) \
  flow/mcl_top/cts_stage.tcl flow/mcl_top/clock.tcl flow/mcl_top/skew.tcl
mcl_top_route_inputs = $(BUILD)/mcl_top/cts/mcl_top.odb $(SDC_FILES) $(mcl_top_BASE) $(mcl_top_VIEWS) \
  flow/mcl_top/route_stage.tcl flow/mcl_top/eco.tcl flow/mcl_top/clock_trim.tcl flow/mcl_top/skew.tcl
mcl_top_final_inputs = $(BUILD)/mcl_top/$(FINAL_FROM)/mcl_top.odb $(SDC_FILES) $(mcl_top_BASE) $(mcl_top_VIEWS) $(SLICE_GDS) \
  flow/mcl_top/final_stage.tcl flow/mcl_top/skew.tcl $(FINAL_SCRIPTS)
mcl_top_views_inputs = $(BUILD)/mcl_top/final/mcl_top.odb $(SDC_FILES) $(mcl_top_BASE) $(mcl_top_VIEWS) \
  flow/mcl_top/views_stage.tcl

# LEAKAGE RECOVERY
# The grade's data path cells step from SLVT to LVT and from LVT to RVT on
# the routed database where their paths keep a setup floor, ahead of the
# final stage. The selection times the routed top on the sign-off
# extractor's parasitics and writes a list, which a second session applies
# to the routed database.
ifeq ($(GRADE),1200)
FINAL_FROM := recover
else
FINAL_FROM := route
endif
export FINAL_FROM
mcl_top_recover_inputs = $(BUILD)/mcl_top/route/mcl_top.odb $(SDC_FILES) $(mcl_top_BASE) $(mcl_top_VIEWS) \
  flow/mcl_top/recover_stage.tcl flow/mcl_top/recover.tcl flow/mcl_top/skew.tcl flow/extract.tcl

$(BUILD)/mcl_top/recover/inputs.sha: $(BUILD)/%/recover/inputs.sha: $(BUILD)/%/route/done FORCE
	$(call sums,$@,$(mcl_top_recover_inputs))
$(BUILD)/mcl_top/recover/done: $(BUILD)/%/recover/done: $(BUILD)/%/recover/inputs.sha
	@echo "leakage recovery of $*"
	@rm -f $(@D)/checks.rpt
	@BLOCK=$* BUILD_DIR=$(BUILD)/$* SLICE_VIEWS=$(SLICE_VIEWS) EXTRACT_FROM=route EXTRACT_SPEF=$(@D)/route.spef \
	  $(EXTRACT_RUN) flow/extract.tcl > $(@D)/extract.log 2>&1 || { tail -30 $(@D)/extract.log; exit 1; }
	@for step in select apply; do \
	  RECOVER_STEP=$$step BLOCK=$* BUILD_DIR=$(BUILD)/$* NETLIST=$(BUILD)/$*/synth/$*.v SDC=constraints/$*.func.sdc \
	    SLICE_VIEWS=$(SLICE_VIEWS) $(PNR_RUN) flow/$*/recover_stage.tcl > $(@D)/$$step.log 2>&1 \
	    || { tail -30 $(@D)/$$step.log; exit 1; }; \
	done
	@grep -E "^(Before|After) recovery:|^Recovery:" $(@D)/select.log
	@head -2 $(@D)/timing.rpt
	@touch $@
mcl_top-recover: $(BUILD)/mcl_top/recover/done

$(BUILD)/mcl_top/cts/inputs.sha: $(BUILD)/%/cts/inputs.sha: $(BUILD)/%/place/done FORCE
	$(call sums,$@,$(mcl_top_cts_inputs))
$(BUILD)/mcl_top/route/inputs.sha: $(BUILD)/%/route/inputs.sha: $(BUILD)/%/cts/done FORCE
	$(call sums,$@,$(mcl_top_route_inputs))
$(BUILD)/mcl_top/final/inputs.sha: $(BUILD)/%/final/inputs.sha: $(BUILD)/%/$(FINAL_FROM)/done $(BUILD)/mcl_slice/final/done FORCE
	$(call sums,$@,$(mcl_top_final_inputs))
$(BUILD)/mcl_top/views/inputs.sha: $(BUILD)/%/views/inputs.sha: $(BUILD)/%/final/done FORCE
	$(call sums,$@,$(mcl_top_views_inputs))

$(BUILD)/mcl_top/cts/done: $(BUILD)/%/cts/done: $(BUILD)/%/cts/inputs.sha
	$(call top_stage,$*,cts)
	@cat $(@D)/skew.rpt
	@head -4 $(@D)/timing.rpt
$(BUILD)/mcl_top/route/done: $(BUILD)/%/route/done: $(BUILD)/%/route/inputs.sha
	$(call top_stage,$*,route)
	@cat $(@D)/skew.rpt
	@head -2 $(@D)/timing.rpt
$(BUILD)/mcl_top/final/done: $(BUILD)/%/final/done: $(BUILD)/%/final/inputs.sha
	$(call top_stage,$*,final)
	$(call stream_gds,$*,$(SLICE_VIEWS)/mcl_slice.lef,$(SLICE_GDS))
	@head -2 $(@D)/timing.rpt
	@python3 scripts/supply_sources.py $(BUILD)/$*/floorplan/supply_sources.tsv --out $(@D)/sources.toml
	@cmp -s $(@D)/sources.toml signoff/mcl_top.sources.toml || { echo "signoff/mcl_top.sources.toml \
	  differs from the floorplan's bumps: copy $(@D)/sources.toml over it"; exit 1; }
$(BUILD)/mcl_top/views/done: $(BUILD)/%/views/done: $(BUILD)/%/views/inputs.sha
	@echo "views of $*"
	@for corner in SS TT FF; do \
	  CORNER=$$corner BLOCK=$* BUILD_DIR=$(BUILD)/$* SDC=constraints/$*.func.sdc SLICE_VIEWS=$(SLICE_VIEWS) \
	    $(PNR_RUN) flow/mcl_top/views_stage.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@touch $@

# IR ECO
# The top's ECO adds supply straps on its final database, reads the
# floorplan's bump feed points, and is streamed and timed with the slice's
# ECO layout and views.
SLICE_ECO_VIEWS ?= $(BUILD)/mcl_slice/eco_views
SLICE_ECO_GDS ?= $(BUILD)/mcl_slice/eco/mcl_slice.gds
mcl_top_ECO_VIEWS = $(SLICE_ECO_VIEWS)/mcl_slice.lef $(SLICE_ECO_VIEWS)/mcl_slice_SS.lib $(SLICE_ECO_VIEWS)/mcl_slice_FF.lib
mcl_top_eco_inputs = $(BUILD)/mcl_top/final/mcl_top.odb $(BUILD)/mcl_top/floorplan/supply_sources.tsv $(SDC_FILES) \
  $(mcl_top_BASE) $(mcl_top_VIEWS) $(SLICE_ECO_GDS) flow/mcl_top/eco_stage.tcl flow/mcl_top/ir_eco.tcl flow/mcl_top/skew.tcl \
  $(FINAL_SCRIPTS)
mcl_top_eco_views_inputs = $(BUILD)/mcl_top/eco/mcl_top.odb $(SDC_FILES) $(mcl_top_BASE) $(mcl_top_ECO_VIEWS) \
  flow/mcl_top/views_stage.tcl

$(BUILD)/mcl_top/eco/inputs.sha: $(BUILD)/%/eco/inputs.sha: $(BUILD)/%/final/done $(BUILD)/mcl_slice/eco_views/done FORCE
	$(call sums,$@,$(mcl_top_eco_inputs))
$(BUILD)/mcl_top/eco_views/inputs.sha: $(BUILD)/%/eco_views/inputs.sha: $(BUILD)/%/eco/done FORCE
	$(call sums,$@,$(mcl_top_eco_views_inputs))

$(BUILD)/mcl_top/eco/done: $(BUILD)/%/eco/done: $(BUILD)/%/eco/inputs.sha
	@echo "IR ECO of $*"
	@mkdir -p $(@D)
	@BLOCK=$* BUILD_DIR=$(BUILD)/$* NETLIST=$(BUILD)/$*/synth/$*.v SDC=constraints/$*.func.sdc \
	  SLICE_VIEWS=$(SLICE_VIEWS) SUPPLY_SOURCES=$(BUILD)/$*/floorplan/supply_sources.tsv \
	  $(PNR_RUN) flow/mcl_top/eco_stage.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@grep -E "^IR ECO|^Stripe at|^Clock buffers" $(@D)/eco.log
	$(call stream_gds,$*,$(SLICE_ECO_VIEWS)/mcl_slice.lef,$(SLICE_ECO_GDS),eco)
	@head -2 $(@D)/timing.rpt
	@touch $@

$(BUILD)/mcl_top/eco_views/done: $(BUILD)/%/eco_views/done: $(BUILD)/%/eco_views/inputs.sha
	@echo "ECO views of $*"
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
	  CORNER=$$corner VIEWS_FROM=eco VIEWS_DIR=eco_views BLOCK=$* BUILD_DIR=$(BUILD)/$* SDC=constraints/$*.func.sdc \
	    SLICE_VIEWS=$(SLICE_ECO_VIEWS) $(PNR_RUN) flow/mcl_top/views_stage.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@touch $@

mcl_top-eco: $(BUILD)/mcl_top/eco_views/done

# WORST PATHS
# The top's worst setup paths at SS and hold paths at FF by group, with each
# path's cell and wire delay, on the final database's extracted wires.
.PHONY: top-paths
top-paths: $(BUILD)/mcl_top/final/done
	@STAGE=final BLOCK=mcl_top BUILD_DIR=$(BUILD)/mcl_top SDC=constraints/mcl_top.func.sdc SLICE_VIEWS=$(SLICE_VIEWS) \
	  $(PNR_RUN) scripts/path_groups.tcl > $(BUILD)/mcl_top/final/paths.log 2>&1 \
	  || { tail -20 $(BUILD)/mcl_top/final/paths.log; exit 1; }
	@python3 scripts/path_groups.py $(BUILD)/mcl_top/final/paths.log | tee $(BUILD)/mcl_top/final/path_groups.txt
