include tools/tools.mk

# SPEED GRADE
# GRADE=1200 builds the 1.2 GHz grade beside release 1.0's 1.125 GHz one, in
# a build folder of its own and with sign-off configurations of its own. The
# period of each grade stands in constraints/mcl_grade.sdc, which every stage
# reads. The grade's setup repair may also use SLVT cells (REPAIR_VT), and
# its flow settings stand in flow/BLOCK/grade_1200.tcl. The SRAM power that
# the design targets ask for keeps the specification's energy per access.
GRADE ?= 1125
ifeq ($(GRADE),1125)
BUILD := build
CONFIG_SUFFIX :=
PICTURE_TAG :=
REPAIR_VT :=
SRAM_MIN_MW := 2.5
else ifeq ($(GRADE),1200)
BUILD := build/1200
CONFIG_SUFFIX := _1200
PICTURE_TAG := -1200
REPAIR_VT := SLVT
SRAM_MIN_MW := 2.67
else
$(error GRADE is 1125 or 1200, not $(GRADE))
endif

BLOCKS := mcl_slice mcl_top
STAGES := synth floorplan place cts route views
VT ?= RVT LVT
export FLOW_HOME THREADS VT REPAIR_VT GRADE

.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: FORCE help ci-slice slice top $(foreach block,$(BLOCKS),clean-$(block) $(block)-picture)

help:
	@echo "make slice                  bank slice from RTL to placement"
	@echo "make mcl_slice-STAGE        one stage and those before it ($(STAGES))"
	@echo "make mcl_slice-picture      picture of a stage (STAGE=place)"
	@echo "make ci-slice               CI path: synthesis, floorplan, placement and their checks"
	@echo "make top                    synthesis of the top, with the slice as a black box"
	@echo "make signoff [GRADE=1200]   both levels to GDS and sign-off, release 1.0 or the 1.2 GHz grade"
	@echo "make clean-BLOCK            remove a block's build"

# DESIGN FILES
mcl_slice_RTL = rtl/mcl_pkg.sv $(sort $(wildcard rtl/mcl_slice*.sv)) rtl/mcl_sram_256x64.sv rtl/mcl_clock_gate.sv
mcl_top_RTL = rtl/mcl_pkg.sv $(sort $(filter-out rtl/mcl_pkg.sv,$(wildcard rtl/*.sv)))
mcl_top_BLACKBOXES = mcl_slice
mcl_slice_RESETS = rst_n
mcl_top_RESETS = rst_n reg_rst_n
SDC_FILES = $(sort $(wildcard constraints/$*.*.sdc)) constraints/mcl_grade.sdc constraints/mcl_derates.sdc /opt/signoff/sdc.tcl
FLOW_BASE = flow/common.tcl flow/checks.tcl $(wildcard flow/$*/grade_$(GRADE).tcl)

# STAGE INPUTS
# A stage runs again when the contents of its inputs, the tools' versions or
# the settings below change; dates alone don't count.
synth_inputs = $($*_RTL) $(SDC_FILES) tools/synth.tcl
floorplan_inputs = $(BUILD)/$*/synth/$*.v $(SDC_FILES) $(FLOW_BASE) flow/floorplan.tcl \
  flow/$*/setup.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl scripts/scan_swap.tcl
place_inputs = $(BUILD)/$*/floorplan/$*.odb $(SDC_FILES) $(FLOW_BASE) flow/place.tcl \
  flow/$*/setup.tcl scripts/scan_stitch.tcl
cts_inputs = $(BUILD)/$*/place/$*.odb $(SDC_FILES) $(FLOW_BASE) flow/cts.tcl flow/$*/setup.tcl flow/$*/clock.tcl
route_inputs = $(BUILD)/$*/cts/$*.odb $(SDC_FILES) $(FLOW_BASE) flow/route.tcl flow/$*/setup.tcl flow/$*/eco.tcl
views_inputs = $(BUILD)/$*/route/$*.odb $(SDC_FILES) $(FLOW_BASE) flow/views.tcl flow/$*/setup.tcl
stage_words = $(TOOL_VERSIONS) GRADE=$(GRADE) VT=$(VT) REPAIR_VT=$(REPAIR_VT) THREADS=$(THREADS) \
  BLACKBOXES=$($*_BLACKBOXES) RESETS=$($*_RESETS)

# The sum file is rewritten only when it changes, so make sees its date move
# only then. Each make writes its sums to a file of its own and renames it
# in one step, so that the own checks that make signoff runs beside the
# sign-off runs can check the same stages at the same time.
define sums
	@mkdir -p $(dir $(1))
	@new=$$(mktemp $(1).XXXXXX) && { sha256sum $(2); echo '$(stage_words)'; } > $$new && \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

$(BUILD)/%/synth/inputs.sha: FORCE
	$(call sums,$@,$(synth_inputs))
$(BUILD)/%/floorplan/inputs.sha: $(BUILD)/%/synth/done FORCE
	$(call sums,$@,$(floorplan_inputs))
$(BUILD)/%/place/inputs.sha: $(BUILD)/%/floorplan/done FORCE
	$(call sums,$@,$(place_inputs))
$(BUILD)/%/cts/inputs.sha: $(BUILD)/%/place/done FORCE
	$(call sums,$@,$(cts_inputs))
$(BUILD)/%/route/inputs.sha: $(BUILD)/%/cts/done FORCE
	$(call sums,$@,$(route_inputs))
$(BUILD)/%/views/inputs.sha: $(BUILD)/%/route/done FORCE
	$(call sums,$@,$(views_inputs))

# SYNTHESIS
$(BUILD)/%/synth/done: $(BUILD)/%/synth/inputs.sha
	@echo "synthesis of $*"
	@BLACKBOXES="$($*_BLACKBOXES)" RESETS="$($*_RESETS)" $(SYNTH_RUN) $* $(@D) constraints/$*.func.sdc $($*_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log || true
	@touch $@

# LAYOUT
# Each stage starts from the database of the one before, in a session of
# its own, and leaves its database, DEF, netlist and reports in its folder.
define layout_stage
	@echo "$(2) of $(1)"
	@BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC=constraints/$(1).func.sdc \
	  $(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2)/$(2).log; exit 1; }
	@touch $(BUILD)/$(1)/$(2)/done
endef

$(BUILD)/%/floorplan/done: $(BUILD)/%/floorplan/inputs.sha
	$(call layout_stage,$*,floorplan)
$(BUILD)/%/place/done: $(BUILD)/%/place/inputs.sha
	$(call layout_stage,$*,place)
	@cat $(@D)/timing.rpt | head -3
$(BUILD)/%/cts/done: $(BUILD)/%/cts/inputs.sha
	$(call layout_stage,$*,cts)
$(BUILD)/%/route/done: $(BUILD)/%/route/inputs.sha
	$(call layout_stage,$*,route)
# One session for each corner's timing view.
$(BUILD)/%/views/done: $(BUILD)/%/views/inputs.sha
	@echo "views of $*"
	@for corner in SS TT FF; do \
	  CORNER=$$corner BLOCK=$* BUILD_DIR=$(BUILD)/$* SDC=constraints/$*.func.sdc \
	    $(PNR_RUN) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@touch $@

$(foreach block,$(BLOCKS),$(foreach stage,$(STAGES),$(eval $(block)-$(stage): $(BUILD)/$(block)/$(stage)/done)))
.PHONY: $(foreach block,$(BLOCKS),$(foreach stage,$(STAGES),$(block)-$(stage)))

slice: mcl_slice-place
top: mcl_top-place

# CI
# Synthesis, floorplan and placement of the slice. The stages stop on an
# unconstrained endpoint, a constraint that matches nothing, a misplaced
# macro or an unconnected supply. The placed DEF is the input of the early
# sign-off run.
ci-slice: mcl_slice-place
	@echo "placed DEF: $(BUILD)/mcl_slice/place/mcl_slice.def"

# PICTURES
STAGE ?= place
define picture_rule
$(1)-picture: $(BUILD)/$(1)/$$(STAGE)/done
	@BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$$(STAGE) $$(VIEWER_RUN) flow/picture.tcl \
	  > $(BUILD)/$(1)/$$(STAGE)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/$$(STAGE)/picture.log; exit 1; }
	@echo "$(BUILD)/$(1)/$$(STAGE)/$(1).png"
endef
$(foreach block,$(BLOCKS),$(eval $(call picture_rule,$(block))))

$(foreach block,$(BLOCKS),clean-$(block)):
	rm -rf $(BUILD)/$(subst clean-,,$@)

# FINAL STAGE
# Fill, the final database, DEF, netlist, constraints and extracted
# parasitics, then the GDS with the cells' and blocks' layouts, streamed by
# KLayout, and a small picture. The SRAM has no layout in the platform and
# stays an empty cell. make views gathers the hand-off views of both levels.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
vt_tags = $(patsubst %VT,%,$(VT) $(REPAIR_VT))
FINAL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS = $(foreach tag,$(vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
FINAL_SCRIPTS = flow/final_checks.tcl flow/final_picture.tcl scripts/stream_gds.py
final_inputs = $(BUILD)/$*/route/$*.odb $(SDC_FILES) $(FLOW_BASE) flow/final.tcl flow/$*/setup.tcl $(FINAL_SCRIPTS)

# Arguments: block, LEFs and GDS files of its blocks, stage (final unless
# given).
define stream_gds
	@echo "GDS of $(1)"
	@$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(BUILD)/$(1)/$(or $(4),final)/$(1).def --top $(1) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(FINAL_LEFS) $(2) --cells $(CELL_GDS) $(if $(3),--blocks $(3)) \
	  --allow-empty '^fakeram_' --out $(BUILD)/$(1)/$(or $(4),final)/$(1).gds > $(BUILD)/$(1)/$(or $(4),final)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(or $(4),final)/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/$(or $(4),final)/gds.log
	@BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) STAGE=$(or $(4),final) SLICE_VIEWS=$(SLICE_VIEWS) $(VIEWER_RUN) flow/final_picture.tcl \
	  > $(BUILD)/$(1)/$(or $(4),final)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/$(or $(4),final)/picture.log; exit 1; }
endef

$(BUILD)/%/final/inputs.sha: $(BUILD)/%/route/done FORCE
	$(call sums,$@,$(final_inputs))
$(BUILD)/%/final/done: $(BUILD)/%/final/inputs.sha
	@echo "final of $*"
	@BLOCK=$* BUILD_DIR=$(BUILD)/$* NETLIST=$(BUILD)/$*/synth/$*.v SDC=constraints/$*.func.sdc \
	  $(PNR_RUN) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -30 $(@D)/final.log; exit 1; }
	$(call stream_gds,$*)
	@head -2 $(@D)/timing.rpt
	@touch $@

$(foreach block,$(BLOCKS),$(eval $(block)-final: $(BUILD)/$(block)/final/done))
.PHONY: views $(foreach block,$(BLOCKS),$(block)-final $(block)-eco)

# IR ECO
# A scripted stage on each level's final database (flow/BLOCK/ir_eco.tcl),
# which the frozen flow above rebuilds unchanged. The slice's ECO gets its
# own timing views, and the top's ECO is streamed with the slice's ECO
# layout. The ECO databases give the hand-off views.
eco_inputs = $(BUILD)/$*/final/$*.odb $(SDC_FILES) $(FLOW_BASE) flow/eco.tcl flow/$*/setup.tcl flow/$*/ir_eco.tcl \
  $(FINAL_SCRIPTS)
eco_views_inputs = $(BUILD)/$*/eco/$*.odb $(SDC_FILES) $(FLOW_BASE) flow/views.tcl flow/$*/setup.tcl

$(BUILD)/mcl_slice/eco/inputs.sha: $(BUILD)/%/eco/inputs.sha: $(BUILD)/%/final/done FORCE
	$(call sums,$@,$(eco_inputs))
$(BUILD)/mcl_slice/eco_views/inputs.sha: $(BUILD)/%/eco_views/inputs.sha: $(BUILD)/%/eco/done FORCE
	$(call sums,$@,$(eco_views_inputs))

$(BUILD)/mcl_slice/eco/done: $(BUILD)/%/eco/done: $(BUILD)/%/eco/inputs.sha
	@echo "IR ECO of $*"
	@BLOCK=$* BUILD_DIR=$(BUILD)/$* NETLIST=$(BUILD)/$*/synth/$*.v SDC=constraints/$*.func.sdc \
	  $(PNR_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	@grep -E "^IR ECO|moved from" $(@D)/eco.log
	$(call stream_gds,$*,,,eco)
	@head -2 $(@D)/timing.rpt
	@touch $@

$(BUILD)/mcl_slice/eco_views/done: $(BUILD)/%/eco_views/done: $(BUILD)/%/eco_views/inputs.sha
	@echo "ECO views of $*"
	@for corner in SS TT FF; do \
	  CORNER=$$corner VIEWS_FROM=eco VIEWS_DIR=eco_views BLOCK=$* BUILD_DIR=$(BUILD)/$* SDC=constraints/$*.func.sdc \
	    $(PNR_RUN) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -30 $(@D)/views_$$corner.log; exit 1; }; \
	done
	@touch $@

mcl_slice-eco: $(BUILD)/mcl_slice/eco_views/done

# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and each mode's SDC
# (with the files that it sources) of both levels, from the ECO databases,
# gathered in build/handoff. The platform has one set of extraction rules,
# so one SPEF serves every corner. The SPEF is the sign-off extractor's,
# written from the ECO's DEF, so that the views time as sign-off does. The
# LEF's obstructions cover the die alone, so the top's notch stays free.
HANDOFF := $(BUILD)/handoff
views: mcl_slice-eco mcl_top-eco
	@mkdir -p $(HANDOFF)
	@for block in $(BLOCKS); do \
	  views=$(BUILD)/$$block/eco_views; eco=$(BUILD)/$$block/eco; \
	  cp $$eco/$$block.gds $$eco/$$block.v $(HANDOFF)/ || exit 1; \
	  python3 scripts/abstract_outline.py --lef $$views/$$block.lef --def $$eco/$$block.def \
	    --out $(HANDOFF)/$$block.lef || exit 1; \
	  BLOCK=$$block BUILD_DIR=$(BUILD)/$$block SLICE_VIEWS=$(SLICE_VIEWS) EXTRACT_FROM=eco \
	    EXTRACT_SPEF=$(HANDOFF)/$$block.spef $(EXTRACT_RUN) flow/extract.tcl > $$views/extract.log 2>&1 \
	    || { tail -20 $$views/extract.log; exit 1; }; \
	  for corner in SS TT FF; do cp $$views/$${block}_$$corner.lib $(HANDOFF)/ || exit 1; done; \
	  cp constraints/$$block.*.sdc constraints/mcl_grade.sdc constraints/mcl_derates.sdc $(HANDOFF)/ || exit 1; \
	done
	@ls $(HANDOFF)

# TOP LEVEL
include flow/mcl_top/top.mk

# OWN CHECKS
# The placed slice against its RTL, a scan shift through every chain of a
# placed level, and four-state runs of the bench's smoke and regs tests. Each
# *-case target runs a check on a bad input made from tests/cases and must
# fail.
CHECKS := $(BUILD)/checks
CASES := $(CHECKS)/cases
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
slice_netlist = $(BUILD)/mcl_slice/place/mcl_slice.v
slice_chains = $(BUILD)/mcl_slice/place/scan_chains.tsv
top_netlist = $(BUILD)/mcl_top/place/mcl_top.v
top_chains = $(BUILD)/mcl_top/place/scan_chains.tsv
bench_sources = $(call design_files,mcl_top) $(wildcard sim/*.sv)
.PHONY: equiv-slice scan-slice scan-top xcheck equiv-slice-case scan-slice-case xcheck-case \
  xcheck-enable-case check-cases

equiv-slice: $(BUILD)/mcl_slice/place/done
	$(call equiv_check,$@,mcl_slice,$(CHECKS)/$@,$(slice_netlist),$(call design_files,mcl_slice),clk,scan_en: 0,scan_out)

scan-slice: $(BUILD)/mcl_slice/place/done
	$(call scan_check,$@,$(CHECKS)/$@,$(slice_netlist),tests/scan/slice_dut.sv,$(slice_chains))

# The top is not built here, since its placement takes long. Its slices are
# simulated from the slice's placed netlist and chain file, which must be
# those that the top was stitched with.
scan-top:
	@for file in $(top_netlist) $(top_chains) $(slice_netlist) $(slice_chains); do \
	  [ -f $$file ] || { echo "no $$file"; echo "$@: 0 passed, 1 failed"; exit 1; }; done
	$(call scan_check,$@,$(CHECKS)/$@,$(top_netlist) $(slice_netlist),tests/scan/top_dut.sv,$(top_chains) --slice-chains $(slice_chains))

# The four-state runs bind a probe into every unit whose checks wait for a
# reset, found by its reset_seen flag. At the end of a run each probe
# reports whether its unit's checks were enabled, and a unit with no probe
# fails the check.
XCHECK_TESTS := smoke regs
xcheck_probe = tests/xcheck/mcl_check_enable.sv
xcheck_units = $(basename $(notdir $(shell grep -lw "logic reset_seen" rtl/*.sv)))

xcheck:
	$(call xcheck_run,$@,$(CHECKS)/$@,$(bench_sources) $(xcheck_probe),$(XCHECK_TESTS),$(xcheck_units))

# CI checks the placed slice as soon as it is placed.
ci-slice: equiv-slice scan-slice

# WHOLE DESIGN
# Flat timing and skew, the targets that sign-off leaves out (slice
# utilization, top channels and corridors, SLVT share, SRAM power) and the
# flat IR drop. They read what the levels' whole sign-off runs leave in their
# folders: layout/final.v and final.def, parasitics/CORNER.spef,
# power/instances.tsv and ir/. Timing runs one session for each corner and
# mode, skew one for each corner in func, since shift uses the same tree.
OWNCHECK := $(BUILD)/owncheck
SIGNOFF_SLICE ?= $(BUILD)/signoff/mcl_slice$(CONFIG_SUFFIX)_eco
SIGNOFF_TOP ?= $(BUILD)/signoff/mcl_top$(CONFIG_SUFFIX)_eco
POWER_SLICE ?= $(SIGNOFF_SLICE)
POWER_TOP ?= $(SIGNOFF_TOP)
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
flat_sessions = $(foreach mode,$(1),$(foreach corner,SS FF,$(corner):$(mode):constraints/mcl_top.$(mode).sdc:$(SIGNOFF_SLICE)/parasitics/$(corner).spef))
.PHONY: flat-timing flat-skew design-targets flat-ir flat-timing-case flat-skew-case design-targets-case flat-ir-case

# Arguments: check name, folder, sessions (corner:mode:constraints:slice
# SPEF), checks. Each session's last line is added up; a session that ends
# without one counts as a failure.
define flat_check
	@rm -rf $(2) && mkdir -p $(2)
	@passed=0; failed=0; for session in $(3); do \
	  set -- $$(echo $$session | tr : ' '); corner=$$1; mode=$$2; log=$(2)/$$1-$$2.log; \
	  status=0; CHECK_NAME=$(1) CORNER=$$1 MODE=$$2 SDC=$$3 SLICE_SPEF=$$4 PARTS="$(4)" REPORT=$(2)/$$1-$$2.rpt \
	    TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$$1.spef \
	    SLICE_NETLIST=$(SIGNOFF_SLICE)/layout/final.v $(PNR_RUN) scripts/flat_timing.tcl > $$log 2>&1 || status=$$?; \
	  grep -E "^(pass|FAIL) " $$log; \
	  line=$$(grep -E "^$(1): [0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  if [ -z "$$line" ]; then tail -5 $$log; echo "$$corner $$mode: exit $$status without a result"; failed=$$((failed + 1)); continue; fi; \
	  set -- $$line; passed=$$((passed + $$2)); failed=$$((failed + $$4)); \
	  if [ $$status -ne 0 ] && [ $$4 -eq 0 ]; then failed=$$((failed + 1)); fi; \
	done; echo "$(1): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

flat-timing:
	$(call flat_check,$@,$(OWNCHECK)/$@,$(call flat_sessions,func shift),timing)

flat-skew:
	$(call flat_check,$@,$(OWNCHECK)/$@,$(call flat_sessions,func),skew)

design-targets:
	python3 scripts/check_targets.py --name $@ --slice-def $(SIGNOFF_SLICE)/layout/final.def \
	  --top-def $(SIGNOFF_TOP)/layout/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(SLICE_ECO_VIEWS)/mcl_slice.lef \
	  --power $(POWER_SLICE)/power/instances.tsv --sram-min-mw $(SRAM_MIN_MW)

flat-ir:
	python3 scripts/flat_ir.py --name $@ --top $(POWER_TOP) --slice $(POWER_SLICE)

# BAD INPUTS
equiv-slice-case: $(BUILD)/mcl_slice/place/done
	@mkdir -p $(CASES)
	@python3 tests/cases/equiv/changed_gate.py $(slice_netlist) $(CASES)/mcl_slice_changed.v
	$(call equiv_check,equiv-slice,mcl_slice,$(CHECKS)/$@,$(CASES)/mcl_slice_changed.v,$(call design_files,mcl_slice),clk,scan_en: 0,scan_out)

scan-slice-case: $(BUILD)/mcl_slice/place/done
	@mkdir -p $(CASES)
	@python3 tests/cases/scan/swapped_positions.py $(slice_chains) $(CASES)/scan_chains_swapped.tsv
	$(call scan_check,scan-slice,$(CHECKS)/$@,$(slice_netlist),tests/scan/slice_dut.sv,$(CASES)/scan_chains_swapped.tsv)

reg_ack_sources = $(patsubst rtl/mcl_reg_port.sv,$(CASES)/mcl_reg_port.sv,$(bench_sources))

xcheck-case:
	@mkdir -p $(CASES)
	@patch -s -o - rtl/mcl_reg_port.sv tests/cases/xcheck/reg_ack_reset.patch > $(CASES)/mcl_reg_port.sv
	$(call xcheck_run,xcheck,$(CHECKS)/$@,$(reg_ack_sources) $(xcheck_probe),$(XCHECK_TESTS),$(xcheck_units))

# The enable counter with its start value in an initial block and its old
# update, in one top unit and one slice unit.
OLD_COUNTER := $(CASES)/old_counter
old_counter_files = rtl/mcl_lookup_window.sv rtl/mcl_slice_queue.sv
old_counter_sources = $(foreach file,$(bench_sources),$(if $(filter $(file),$(old_counter_files)),$(OLD_COUNTER)/$(file),$(file)))

xcheck-enable-case:
	@rm -rf $(OLD_COUNTER) && mkdir -p $(OLD_COUNTER)/rtl && cp $(old_counter_files) $(OLD_COUNTER)/rtl/
	@patch -s -N -p1 -d $(OLD_COUNTER) < tests/cases/xcheck/old_enable_counter.patch || \
	  { echo "tests/cases/xcheck/old_enable_counter.patch does not apply to $(old_counter_files)"; exit 1; }
	$(call xcheck_run,xcheck,$(CHECKS)/$@,$(old_counter_sources) $(xcheck_probe),$(XCHECK_TESTS),$(xcheck_units))

# The flat cases need the sign-off runs of both levels. Without them a case
# stops at once and passes, so that signoff-cases reports it.
flat_inputs = $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_TOP)/parasitics/SS.spef $(SIGNOFF_SLICE)/layout/final.v \
  $(SIGNOFF_SLICE)/parasitics/SS.spef
flat_missing = $(firstword $(filter-out $(wildcard $(flat_inputs)),$(flat_inputs)))

flat-timing-case:
	$(if $(flat_missing),@echo "no $(flat_missing) to run the bad input on",$(call flat_check,flat-timing,$(OWNCHECK)/$@,SS:func:tests/cases/flat_timing/jitter.sdc:$(SIGNOFF_SLICE)/parasitics/SS.spef,timing))

flat-skew-case:
	@mkdir -p $(OWNCHECK)/cases
	$(if $(flat_missing),@echo "no $(flat_missing) to run the bad input on",@python3 tests/cases/flat_skew/heavy_clock.py $(SIGNOFF_SLICE)/parasitics/SS.spef $(OWNCHECK)/cases/heavy_clock_SS.spef)
	$(if $(flat_missing),,$(call flat_check,flat-skew,$(OWNCHECK)/$@,SS:func:constraints/mcl_top.func.sdc:$(OWNCHECK)/cases/heavy_clock_SS.spef,skew))

design-targets-case:
	python3 scripts/check_targets.py --name design-targets --slice-def tests/cases/targets/bad_slice_layout.txt \
	  --top-def tests/cases/targets/bad_top_layout.txt --lef $(TECH_LEF) $(CELL_LEFS) tests/cases/targets/bad_slice.lef \
	  --power tests/cases/targets/bad_power.tsv --sram-min-mw $(SRAM_MIN_MW)

# The hand-written solver reports are copied under the names that sign-off
# gives its own, ir/NET.log.
flat-ir-case:
	@rm -rf $(OWNCHECK)/$@ && mkdir -p $(OWNCHECK)/$@ && cp -r tests/cases/flat_ir/top tests/cases/flat_ir/slice $(OWNCHECK)/$@/
	@for report in $(OWNCHECK)/$@/*/ir/*.report.txt; do mv $$report $${report%.report.txt}.log; done
	python3 scripts/flat_ir.py --name flat-ir --top $(OWNCHECK)/$@/top --slice $(OWNCHECK)/$@/slice

# CI runs the cases that need no sign-off run; make signoff runs the two
# flat ones after the levels' runs.
CHECK_CASES := equiv-slice-case scan-slice-case xcheck-case xcheck-enable-case design-targets-case flat-ir-case
SIGNOFF_CASES := flat-timing-case flat-skew-case
define run_cases
	@failed=0; for case in $(2); do \
	  if $(MAKE) --no-print-directory $$case; then echo "$$case passed on its bad input"; failed=$$((failed + 1)); fi; \
	done; echo "$(1): $$(($(words $(2)) - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]
endef
.PHONY: signoff-cases

check-cases:
	$(call run_cases,$@,$(CHECK_CASES))

signoff-cases:
	$(call run_cases,$@,$(SIGNOFF_CASES))

# CONTINUOUS INTEGRATION
# Sign-off of the bench at both levels with its mutants and coverage (the
# top's mutants take most of the time: about 20 minutes at -j 4, the
# slice's 4 minutes), the slice's flow through placement with its equivalence and
# scan checks, the early sign-off of both levels, the floorplan check and
# the bad inputs of the own checks. Every step runs, and the last line
# counts them.
SIGNOFF ?= signoff
CI := $(BUILD)/ci
CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
CI_STEPS := function-mcl_slice ci-slice early-mcl_slice early-mcl_top floorplan-mcl_slice floorplan-case check-cases \
  validate-grade
CI_BACKGROUND := function-mcl_top
.PHONY: ci $(CI_BACKGROUND) $(filter-out ci-slice check-cases,$(CI_STEPS))

# The 1.2 GHz grade's configurations are read with their limits, and no
# check runs. Its design descriptions are written by scripts/grade_design.py
# from release 1.0's (make grade-designs) and must equal what it writes now.
GRADE_CONFIGS := $(foreach level,mcl_slice mcl_top,signoff/$(level)_1200.toml signoff/$(level)_1200_eco.toml)
grade_design = python3 scripts/grade_design.py --design designs/$(1).json --grades constraints/mcl_grade.sdc \
  --grade 1200 --out $(2)
.PHONY: grade-designs validate-grade
grade-designs:
	$(foreach level,$(BLOCKS),$(call grade_design,$(level),designs/$(level)_1200.json) &&) true

validate-grade:
	@mkdir -p $(CI)
	@for level in $(BLOCKS); do $(call grade_design,$$level,$(CI)/$${level}_1200.json) || exit 1; \
	  cmp -s $(CI)/$${level}_1200.json designs/$${level}_1200.json || { echo "designs/$${level}_1200.json \
	  differs from what scripts/grade_design.py writes: run make grade-designs"; exit 1; }; done
	@for config in $(GRADE_CONFIGS); do echo "$$config: $$($(SIGNOFF) validate $$config 2>&1 | tail -1)"; \
	  $(SIGNOFF) validate $$config > /dev/null 2>&1 || exit 1; done

$(foreach block,$(BLOCKS),$(eval function-$(block): ; $$(SIGNOFF) run signoff/$(block).toml --only lock,design,bench,mutants,coverage -j 8 --out $$(CI)/function-$(block)))

early-mcl_slice: $(BUILD)/mcl_slice/place/done
	$(SIGNOFF) run signoff/mcl_slice.toml --early $(BUILD)/mcl_slice/place/mcl_slice.def -j 8 --out $(CI)/$@

early-mcl_top: $(BUILD)/mcl_top/synth/done
	$(SIGNOFF) run signoff/mcl_top.toml --early $(BUILD)/mcl_top/synth/mcl_top.v -j 8 --out $(CI)/$@

floorplan-mcl_slice: $(BUILD)/mcl_slice/place/done
	python3 scripts/check_floorplan.py --block mcl_slice --def $(BUILD)/mcl_slice/place/mcl_slice.def \
	  --settings flow/mcl_slice/setup.tcl --chains $(BUILD)/mcl_slice/place/scan_chains.tsv --lef $(CELL_LEFS)

floorplan-mcl_top: $(BUILD)/mcl_top/place/done
	python3 scripts/check_floorplan.py --block mcl_top --def $(BUILD)/mcl_top/place/mcl_top.def \
	  --settings flow/mcl_top/setup.tcl --chains $(BUILD)/mcl_top/place/scan_chains.tsv \
	  --lef $(CELL_LEFS) $(BUILD)/mcl_slice/views/mcl_slice.lef --sources $(BUILD)/mcl_top/floorplan/supply_sources.tsv

# The bad slice must fail the floorplan check. The top's case passes on the
# frozen L and must fail on its die outline once the L is one site step
# narrower and one row lower, as the grade's top was laid out in run 42.
floorplan_top_case = python3 scripts/check_floorplan.py --block mcl_top --def $(1) --settings flow/mcl_top/setup.tcl \
  --chains tests/cases/floorplan/top_chains.tsv --lef $(CELL_LEFS) tests/cases/floorplan/slice.lef
DRIFTED_DIE = DIEAREA ( 0 0 ) ( 0 573750 ) ( 150768 573750 ) ( 150768 179550 ) ( 540000 179550 ) ( 540000 0 ) ;
floorplan-case:
	@if python3 scripts/check_floorplan.py --block mcl_slice --def tests/cases/floorplan/bad_slice_layout.txt \
	  --settings tests/cases/floorplan/bad_settings.tcl --chains tests/cases/floorplan/bad_chains.tsv --lef $(CELL_LEFS); \
	then echo "the bad slice passed the floorplan check"; exit 1; else echo "the bad slice failed the floorplan check, as it must"; fi
	@mkdir -p $(CI)
	@$(call floorplan_top_case,tests/cases/floorplan/top_layout.txt) > $(CI)/floorplan-top.log || \
	  { cat $(CI)/floorplan-top.log; echo "the top's case on the frozen L failed the floorplan check"; exit 1; }
	@echo "the top's case on the frozen L passed the floorplan check: $$(tail -1 $(CI)/floorplan-top.log)"
	@sed 's/^DIEAREA .*/$(DRIFTED_DIE)/' tests/cases/floorplan/top_layout.txt > $(CI)/drifted_top_layout.txt
	@if $(call floorplan_top_case,$(CI)/drifted_top_layout.txt) > $(CI)/floorplan-drifted.log; \
	then echo "the top on a drifted L passed the floorplan check"; exit 1; fi
	@grep -q "^FAIL  die/outline" $(CI)/floorplan-drifted.log || \
	  { cat $(CI)/floorplan-drifted.log; echo "the top on a drifted L failed, but not on its die outline"; exit 1; }
	@echo "the top on a drifted L failed the floorplan check on its die outline, as it must"

# The top's mutants take most of the time, so that step runs beside the
# others, with its output shown when they are done.
ci:
	@mkdir -p $(CI); passed=0; failed=0; \
	$(MAKE) --no-print-directory $(CI_BACKGROUND) > $(CI)/$(CI_BACKGROUND).log 2>&1 & background=$$!; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "== $(CI_BACKGROUND)"; \
	if wait $$background; then passed=$$((passed + 1)); else failed=$$((failed + 1)); status=FAILED; fi; \
	cat $(CI)/$(CI_BACKGROUND).log; [ -z "$$status" ] || echo "== $(CI_BACKGROUND) FAILED"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# SIGN-OFF
# Both levels from RTL to GDS, the IR ECOs and the hand-off views, the
# sign-off command on each level before and after its ECO, and the own
# checks. The whole sign-off runs go one at a time, the slice first, since
# the top's runs read the slice's verdicts. The own checks that read only
# the build (equivalence, scan and four-state) run beside them, one after
# another, and those that read the sign-off runs' layouts, parasitics,
# power and IR drop after the ECO run last. Every step runs, and the last
# line counts them. The schedule and each step's time and memory are in
# runs/schedule.rst.
SIGNOFF_JOBS ?= 12
SIGNOFF_RUNS := mcl_slice mcl_slice_eco mcl_top mcl_top_eco
SIGNOFF_SEQUENCE := $(addprefix signoff-,$(SIGNOFF_RUNS))
SIGNOFF_BESIDE := equiv-slice scan-slice scan-top xcheck floorplan-mcl_top
SIGNOFF_AFTER := flat-timing flat-skew design-targets flat-ir signoff-cases
.PHONY: signoff signoff-beside maps pictures $(SIGNOFF_SEQUENCE)

signoff-mcl_slice: mcl_slice-final mcl_slice-views
signoff-mcl_slice_eco: mcl_slice-eco
signoff-mcl_top: mcl_top-final
signoff-mcl_top_eco: mcl_top-eco
# SIGNOFF_RECORD=--record renews each run's figures in runs/signoff.csv,
# which the record check holds later runs to. A grade's configurations add
# its suffix to each level's name.
SIGNOFF_RECORD ?=
config_name = $(patsubst %_eco,%$(CONFIG_SUFFIX)_eco,$(filter %_eco,$(1)))$(patsubst %,%$(CONFIG_SUFFIX),$(filter-out %_eco,$(1)))
$(SIGNOFF_SEQUENCE):
	$(SIGNOFF) run signoff/$(call config_name,$(subst signoff-,,$@)).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  --out $(BUILD)/signoff/$(call config_name,$(subst signoff-,,$@))

# Arguments: the steps; each step's output goes to the terminal. Prints
# "steps: N passed, M failed" last.
define run_steps
	passed=0; failed=0; for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; echo "steps: $$passed passed, $$failed failed"
endef

signoff-beside:
	@$(call run_steps,$(SIGNOFF_BESIDE))

signoff:
	@mkdir -p $(BUILD)/signoff; passed=0; failed=0; log=$(BUILD)/signoff/beside.log; \
	echo "== views"; \
	if $(MAKE) --no-print-directory views; then passed=1; else failed=1; echo "== views FAILED"; fi; \
	$(MAKE) --no-print-directory signoff-beside > $$log 2>&1 & beside=$$!; \
	for step in $(SIGNOFF_SEQUENCE); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	wait $$beside; cat $$log; \
	set -- $$(grep -E "^steps: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	if [ -z "$$2" ]; then echo "== signoff-beside ended without a count"; failed=$$((failed + $(words $(SIGNOFF_BESIDE)))); \
	else passed=$$((passed + $$2)); failed=$$((failed + $$4)); fi; \
	for step in $(SIGNOFF_AFTER); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# IR drop on each rail and the power of the cells in the virus run, drawn
# from the sign-off runs. The SRAMs' power is left off the activity maps,
# where each would fill one bin, and so are the slices' on the top's map.
# The report line gives their sum.
SUPPLY_VOLTS = 0.63
map_bin_mcl_slice = --bin 1.5 --scale 3
map_bin_mcl_top = --bin 4 --scale 2
define draw_maps
	python3 scripts/heat_map.py --def $(BUILD)/signoff/$(1)/layout/final.def --voltage $(BUILD)/signoff/$(1)/ir/VDD.voltage.csv \
	  --supply $(SUPPLY_VOLTS) $(map_bin_$(2)) --out $(BUILD)/maps/$(1)_ir_vdd.png
	python3 scripts/heat_map.py --def $(BUILD)/signoff/$(1)/layout/final.def --voltage $(BUILD)/signoff/$(1)/ir/VSS.voltage.csv \
	  $(map_bin_$(2)) --out $(BUILD)/maps/$(1)_ir_vss.png
	python3 scripts/heat_map.py --def $(BUILD)/signoff/$(1)/layout/final.def --power $(BUILD)/signoff/$(1)/power/instances.tsv \
	  --skip '^(fakeram|mcl_slice)' $(map_bin_$(2)) --out $(BUILD)/maps/$(1)_power.png
endef

maps:
	@mkdir -p $(BUILD)/maps
	$(call draw_maps,$(call config_name,mcl_slice),mcl_slice)
	$(call draw_maps,$(call config_name,mcl_slice_eco),mcl_slice)
	$(call draw_maps,$(call config_name,mcl_top),mcl_top)
	$(call draw_maps,$(call config_name,mcl_top_eco),mcl_top)

# The committed pictures in runs/pictures: each level's layout after the ECO with its
# colours reduced, and the maps as drawn. A grade's names carry its tag.
pictures: maps
	@for block in $(BLOCKS); do \
	  name=$$block$(PICTURE_TAG); config=$${block}$(CONFIG_SUFFIX); \
	  python3 scripts/reduce_png.py $(BUILD)/$$block/eco/$$block.png runs/pictures/$$name-final.png || exit 1; \
	  for map in ir_vdd ir_vss power; do \
	    cp $(BUILD)/maps/$${config}_$$map.png runs/pictures/$$name-$$map.png || exit 1; \
	    cp $(BUILD)/maps/$${config}_eco_$$map.png runs/pictures/$$name-eco-$$map.png || exit 1; \
	  done; \
	done
