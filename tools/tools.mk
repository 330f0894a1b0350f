# Tool commands of the flow

# Programs
SYNTH_EXE  := gatesyn
SIM_EXE    := poppy
EQUIV_EXE  := eqcheck
LAYOUT_EXE := laypnr
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>/dev/null | head -1)

# Slow-corner views: LVT first, since it sets the units and gives the flops
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_VTS ?= LVT SLVT
SLOW_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
# The layout also draws on RVT cells and SLVT flip-flops, so equivalence
# reads every Vt
EQUIV_VTS ?= LVT RVT SLVT
EQUIV_LIBS = $(foreach vt,$(EQUIV_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach vt,$(EQUIV_VTS),$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
CELL_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesis settings
SYNTH_THREADS ?= 4
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
SYNTH_LEAK_PRICE ?= 0.4
SYNTH_EFFORT ?= medium
SYNTH_AIM ?= 0.85
SYNTH_BLACKBOXES ?=

# Synthesis into folder $(1) with parameters $(2)
define run_synthesis
	@mkdir -p $(1)
	@echo "synth: $(TOP) $(2) into $(1)"
	SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_PARAMETERS="$(2)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_RESETS="$(RESET_PORTS)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(1)/synth.log
	@grep -h "^cells\|^registers\|^area\|^worst" $(1)/results.txt
endef

# Lint of the RTL, with the kit's cell and SRAM models trusted
define run_lint
	$(SYNTH_EXE) lint --top $(TOP) --rules chip $(addprefix --ours ,$(MODEL_FILES)) $(RTL_FILES)
endef

# One bench run: $(1) plusargs, $(2) log, $(3) the bench's parameters
# (NAME=VALUE), which the bench passes to the DUT only with BENCH_PARAMETERS
define run_bench
	$(SIM_EXE) sim $(addprefix -f ,$(BENCH_LIST)) --top $(BENCH_TOP) $(if $(3),-D BENCH_PARAMETERS $(addprefix -G ,$(3))) --seed $(SEED) --threads 4 $(1) +period_ns=$(CORE_PERIOD_NS) > $(2) 2>&1; \
	status=$$?; tail -3 $(2); [ $$status -eq 0 ] && tail -1 $(2) | grep -q "BENCH PASS"
endef

# Equivalence of netlist $(1) with the RTL at parameters $(2), in folder $(3),
# guided by the synthesis stages in $(4). The checker refuses links and inputs
# in its own folder, so it runs in the resolved folder with the inputs below it.
EQUIV_WALL_S ?= 3600
EQUIV_RESET_CYCLES ?= 8
define run_equivalence
	@rm -rf $(3) && mkdir -p $(3)/in
	@echo "eqcheck: $(1) against the RTL with $(2)"
	$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G ,$(2)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	  --findings $(3)/in/findings.txt -o $(3)/in/ref.v $(RTL_FILES) > $(3)/ref.log 2>&1 || { cat $(3)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_ports.py $(1) $(3)/in/net.v $(TOP) $(SCAN_OUTPUTS)
	cp -r $(4) $(3)/in/stages
	$(PYTHON) tools/eqcheck/make_job.py --template tools/eqcheck/job.yaml.in --top $(TOP) \
	  --libs $(EQUIV_LIBS) --clocks $(CLOCK_PORTS) --resets $(RESET_PORTS) --reset-cycles $(EQUIV_RESET_CYCLES) \
	  --low $(SCAN_ENABLE) --threads 4 --wall $(EQUIV_WALL_S) > $(3)/job.yaml
	cd $$(readlink -f $(3)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h "Verdict" run.log; exit $$status
endef

# Every program that the flow runs, for CI to find before it starts
TOOL_PROGRAMS := signoff $(SYNTH_EXE) $(LAYOUT_EXE) $(SIM_EXE) $(EQUIV_EXE) verilator openroad klayout
.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_PROGRAMS); do \
	  command -v $$tool >/dev/null || { echo "tools: missing $$tool"; exit 1; }; \
	done
	@echo "tools: all present"

# Comparison of two synthesized netlists $(1) (before) and $(2) (after),
# register by register, in folder $(3). A difference ends the checker with
# exit 1, which is the expected outcome here: only an undecided or refused
# run (exit 2 and above) fails. report.json lists every differing point.
COMPARE_VTS ?= $(SYNTH_VTS)
define run_netlist_compare
	@rm -rf $(3) && mkdir -p $(3)/in
	@echo "eqcheck: $(2) against $(1), register by register"
	cp $(1) $(3)/in/before.v
	cp $(2) $(3)/in/after.v
	cd $$(readlink -f $(3)) && $(EQUIV_EXE) in/before.v in/after.v --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --paired $(addprefix --clock ,$(CLOCK_PORTS)) --report report.json --log eqcheck.log --threads 4 --wall 1200 \
	  > run.log 2>&1; status=$$?; head -8 run.log; [ $$status -le 1 ]
endef

# A Tcl script in the layout tool, on its own database or a DEF:
# $(LAYOUT_RUN) SCRIPT. It reads the flow's .odb files, which OpenROAD can't.
LAYOUT_THREADS ?= 4
LAYOUT_RUN = $(LAYOUT_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit
