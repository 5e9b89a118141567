THREADS ?= 8

# SYNTHESIS
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR ?= laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# EXTRACTION
# The sign-off extractor, for the steps that must time what sign-off reads
EXTRACT ?= openroad
EXTRACT_RUN = $(EXTRACT) -no_init -no_splash -exit -threads $(THREADS)

# SIMULATION
SIM ?= poppy
SIM_RUN = $(SIM) sim --threads 4

# EQUIVALENCE
EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --threads $(THREADS)

# PICTURES
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# Versions go into every stage's input sum, so a new tool reruns the stages.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

# OWN CHECKS
# Canned recipes of the checks in the Makefile's OWN CHECKS section. Each
# prints "NAME: N passed, N failed" last and fails when N failed is not 0.
CHECK_THREADS = $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)
check_result = if [ $(2) -eq 0 ]; then echo "$(1): 1 passed, 0 failed"; else echo "$(1): 0 passed, 1 failed"; exit 1; fi

# EQUIVALENCE
# Arguments: check name, block, folder, netlist, RTL files, clocks, held
# inputs, scan outputs. The scan outputs leave both the reference and a copy
# of the netlist. The checker refuses a path through a symbolic link and
# inputs in its working folder, so it runs in the build's real folder with
# its inputs in in/. Exit 2 (no answer) fails like any other but 0.
EQUIV_BUDGET ?= 1800
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,$(VT) $(REPAIR_VT),$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(EQUIV_LIB_DIR)/fakeram_256x64.lib
comma := ,
space := $(subst ,, )
quoted_list = $(subst $(space),'$(comma) ','$(strip $(1))')

define equiv_check
	@rm -rf $(3) && mkdir -p $(3)/in
	@$(SYNTH) ref --top $(2) --threads $(CHECK_THREADS) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
	  $(addprefix --remove-port ,$(8)) --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(5) \
	  > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; $(call check_result,$(1),1); }
	@python3 scripts/drop_ports.py $(4) $(3)/in/net.v --module $(2) $(addprefix --port ,$(8))
	@cp -r $(BUILD)/$(2)/synth/stages $(3)/in/stages
	@sed -e "s|@TOP@|$(2)|" -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBERTY))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(6))|" -e "s|@CONSTANTS@|$(7)|" \
	  -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv_job.yaml > $(3)/job.yaml
	@echo "equivalence of $(4) with the RTL of $(2)"
	@cd "$$(readlink -f $(3))" && start=$$(date +%s); status=0; \
	  $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	  for kind in "Found difference|suspect" "Verdict"; do \
	    grep -E "$$kind" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | head -4; done; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s, log in $(3)/equiv.log"; \
	  $(call check_result,$(1),$$status)
endef

# SCAN SHIFT
# Arguments: check name, folder, netlists, testbench wrapper, options of
# scripts/scan_bench.py. The kit's cell models come in the RVT flavour alone,
# so the netlists' copies name the RVT twin of each LVT and SLVT cell, which
# has the same function. The kit's clock gates leave its sequential models, since
# sim/ holds the project's own.
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS = $(addprefix $(SIM_CELL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v) $(SIM_CELL_DIR)/empty.v
SIM_SEQ_CELLS = $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MODELS = sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv

define scan_check
	@rm -rf $(2) && mkdir -p $(2)
	@awk '/^module ICGx/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' $(SIM_SEQ_CELLS) > $(2)/seq_cells.v
	@for netlist in $(3); do sed 's/_ASAP7_75t_S\?L /_ASAP7_75t_R /' $$netlist > $(2)/$$(basename $$netlist); done
	@python3 scripts/scan_bench.py $(5) --scope u_dut.u_design --plusargs $(2)/lengths.f --probes $(2)/scan_probes.svh
	@status=0; $(SIM_RUN) -nospecify +incdir+$(2) $(SIM_CELLS) $(2)/seq_cells.v $(SIM_MODELS) \
	  $(addprefix $(2)/,$(notdir $(3))) $(4) tests/scan/scan_tb.sv -f $(2)/lengths.f +check=$(1) \
	  --top scan_tb --seed 1 > $(2)/sim.log 2>&1 || status=$$?; \
	  grep -E "^(ERROR|chain [0-9]+:)" $(2)/sim.log | head -24; \
	  line=$$(grep -E "^$(1): [0-9]+ passed, [0-9]+ failed$$" $(2)/sim.log | tail -1); \
	  if [ $$status -eq 0 ] && echo "$$line" | grep -q " 0 failed$$"; then echo "$$line"; exit 0; fi; \
	  if ! echo "$$line" | grep -q " [1-9][0-9]* failed$$"; then \
	    tail -5 $(2)/sim.log; echo "simulator exit $$status, log in $(2)/sim.log"; line="$(1): 0 passed, 1 failed"; fi; \
	  echo "$$line"; exit 1
endef

# FOUR-STATE BENCH RUNS
# Arguments: check name, folder, source files, bench tests, units that the
# check enable probe must report. A test passes when the simulator exits 0,
# no line starts with ERROR, the bench's last line is BENCH PASS, and every
# unit has at least one instance, each with its checks enabled. The bench's
# last line is the last ahead of the probe's lines, which the final blocks
# print after $finish, and of the simulator's closing count of repeated
# warnings. The check counts its tests.
XCHECK_SEED ?= 1

define xcheck_run
	@rm -rf $(2) && mkdir -p $(2)
	@passed=0; failed=0; for test in $(4); do \
	  log=$(2)/$$test.log; \
	  echo "four-state run of the $$test test, seed $(XCHECK_SEED)"; \
	  status=0; $(SIM_RUN) $(3) -f tb/mcl_tb.f --top mcl_tb --seed $(XCHECK_SEED) +seed=$(XCHECK_SEED) +test=$$test \
	    > $$log 2>&1 || status=$$?; \
	  last=$$(awk '/^check enable: /{exit} {print}' $$log | grep -v -e "^[[:space:]]*$$" -e "^poppy: warning: [0-9]* more like " | tail -1); \
	  errors=$$(grep -c "^ERROR" $$log); \
	  for kind in "^ERROR at" "^ERROR: "; do \
	    grep "$$kind" $$log | sed 's/ at [0-9.]* ns//' | sort | uniq -c | sort -rn | head -5; done; \
	  units=0; instances=0; enabled=0; failing=""; \
	  for unit in $(5); do \
	    seen=$$(grep -c "^check enable: $$unit [^ ]* [01xz]$$" $$log); \
	    on=$$(grep -c "^check enable: $$unit [^ ]* 1$$" $$log); \
	    units=$$((units + 1)); instances=$$((instances + seen)); enabled=$$((enabled + on)); \
	    if [ $$seen -eq 0 ] || [ $$on -ne $$seen ]; then failing="$$failing $$unit ($$on of $$seen)"; fi; \
	  done; \
	  echo "simulator exit $$status, $$errors errors, last line '$$last', log in $$log"; \
	  echo "probe: $$units units, $$enabled of $$instances instances enabled$${failing:+, failed:$$failing}"; \
	  if [ $$status -eq 0 ] && [ $$errors -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$units -gt 0 ] && [ -z "$$failing" ]; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	[ $$((passed + failed)) -gt 0 ] || { echo "no test to run"; failed=1; }; \
	echo "$(1): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef
