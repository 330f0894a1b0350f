# Bauru-AQE build

PYTHON ?= python3
SHELL := /bin/bash
TOP := aqe

# Design description
design_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call design_field,["files"])
MACROS := $(call design_field,["macros"])
BENCH_TOP := $(call design_field,["bench"]["top"].split())
BENCH_FILES := $(call design_field,["bench"]["files"])
MODEL_FILES := $(wildcard sim/*.sv)
CLOCK_PORTS := clk ring_clk
RESET_PORTS := rst_n ring_rst_n
CORE_PERIOD_NS := 0.709
SCAN_ENABLE := scan_en
SCAN_OUTPUTS := scan_out
FUNC_SDC := constraints/aqe_func.sdc
SEED ?= 1

# Columns per cycle for a trial; empty keeps the RTL's default
C ?=
PARAMETERS := $(if $(C),C=$(C))
SYNTH_DIR := build/synth$(if $(C),-c$(C))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# Final layout, made by the flow
FINAL_DIR := build/flow/results/asap7/aqe/base
FINAL_NETLIST := $(FINAL_DIR)/6_final.v

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include flow/eco.mk
include flow/rev2.mk
include flow/eco2.mk
include flow/rev3.mk
include flow/lp.mk
include flow/rev4.mk
include flow/correlation.mk

.PHONY: all lint sim synth equiv signoff-front early signoff FORCE
all: synth
FORCE:

# Refresh a stamp with the hashes of its inputs, touching it only when they
# change, so that a stage reruns on new content and never on a new date
define content_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(strip $(1))"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# RTL lint
lint:
	$(run_lint)

# Bench, one run for each plusargs entry of the design description
BENCH_LIST ?= build/sim/bench.f
SIM_DIR = $(dir $(BENCH_LIST))
$(BENCH_LIST): design.json FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) > $@

# Runs of the pixel ports' pace for each of BENCH_COLUMNS, at that C
BENCH_COLUMNS ?=
sim: $(BENCH_LIST)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)runs.txt
	@failed=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -c 'A-Za-z0-9=_\n' '_'); \
	  echo "sim: $(BENCH_TOP) $$args"; \
	  if $(call run_bench,$$args,$(SIM_DIR)$$name.log); then echo "sim: pass"; else echo "sim: FAIL"; failed=1; fi; \
	done < $(SIM_DIR)runs.txt; \
	for columns in $(BENCH_COLUMNS); do \
	  echo "sim: $(BENCH_TOP) C=$$columns +test=pace"; \
	  if $(call run_bench,+test=pace,$(SIM_DIR)pace_c$$columns.log,C=$$columns); then echo "sim: pass"; else echo "sim: FAIL"; failed=1; fi; \
	done; exit $$failed

# Synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(PARAMETERS) $(SYNTH_DONT_USE) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT) $(SYNTH_AIM) $(SYNTH_BLACKBOXES) $(RTL_FILES) $(SLOW_LIBS) $(CELL_LEFS),$(RTL_FILES) $(FUNC_SDC) /opt/signoff/sdc.tcl tools/synth.tcl)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	$(call run_synthesis,$(SYNTH_DIR),$(PARAMETERS))

synth: $(SYNTH_NETLIST)

# Equivalence of a netlist with the RTL; NETLIST=$(FINAL_NETLIST) for the layout
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= build/equiv$(if $(C),-c$(C))
equiv: $(NETLIST) $(SYNTH_NETLIST)
	$(call run_equivalence,$(NETLIST),$(PARAMETERS),$(EQUIV_DIR),$(SYNTH_DIR)/stages)

# Sign-off of the sources, the bench, its mutants and coverage, as CI runs it
signoff-front:
	signoff run signoff/aqe.toml --only lock,design,bench,mutants,coverage --out build/signoff-front

# Constraints held to the limits before routing; EARLY_INPUT=DEF once placed
EARLY_INPUT ?= $(SYNTH_NETLIST)
early: $(EARLY_INPUT)
	signoff run signoff/aqe.toml --early $(EARLY_INPUT) --out build/signoff-early

# Equivalence of the routed netlist with the RTL
.PHONY: equiv-final
equiv-final: final synth
	$(MAKE) equiv NETLIST=$(FINAL_NETLIST) EQUIV_DIR=build/equiv-final

# Full sign-off of releases 1.0 to 4.1 from their final layouts. The
# layouts, views and equivalence proofs are built one at a time, since
# several releases read the same synthesis folders; the nine sign-offs and
# the checks after each then run SIGNOFF_JOBS at a time (default one).
# Three at a time, beside another sign-off, ran out of the machine's 47 GB
# of memory.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 1
SIGNOFF_LAYOUTS := synth final layout-unchanged own-checks handoff equiv-final eco1-final eco1-handoff eco1-equiv-final \
  rev2-final rev2-layout-unchanged rev2-handoff rev2-equiv-final eco2-final eco2-layout-unchanged eco2-handoff \
  eco2-equiv-final rev3-final rev3-layout-unchanged rev3-handoff rev3-equiv-final lp-final lp-layout-unchanged \
  lp-handoff lp-equiv-final rev4-final rev4-handoff rev4-equiv-final lp2-final lp2-layout-unchanged lp2-handoff \
  lp2-equiv-final rev41-final rev41-handoff rev41-equiv-final
SIGNOFF_CONFIGS := aqe:clock-report aqe_eco1:eco1-checks aqe_rev2:rev2-checks aqe_eco2:eco2-checks \
  aqe_rev3:rev3-checks aqe_lp:lp-checks aqe_rev4:rev4-checks aqe_lp2:lp2-checks aqe_rev41:rev41-checks
.PHONY: signoff signoff-layouts $(foreach entry,$(SIGNOFF_CONFIGS),signoff-$(firstword $(subst :, ,$(entry))))
signoff:
	$(MAKE) -j1 signoff-layouts
	$(MAKE) -j$(SIGNOFF_JOBS) -Otarget $(foreach entry,$(SIGNOFF_CONFIGS),signoff-$(firstword $(subst :, ,$(entry))))

signoff-layouts: $(SIGNOFF_LAYOUTS)

$(foreach entry,$(SIGNOFF_CONFIGS),signoff-$(firstword $(subst :, ,$(entry)))): signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_ARGS)
	$(MAKE) -j1 $(lastword $(subst :, ,$(filter $*:%,$(SIGNOFF_CONFIGS))))

# Release 1.1: the frozen sources with the ECO's patches applied, in a copy
ECO1_DIR := build/eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_RTL := $(addprefix $(ECO1_DIR)/,$(RTL_FILES))
ECO1_SYNTH := $(ECO1_DIR)/synth/$(TOP).v
.PHONY: eco1-source eco1-synth eco1-sim eco1-signoff-front
$(ECO1_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO1_PATCHES),$(RTL_FILES) $(BENCH_FILES) $(ECO1_PATCHES))

$(ECO1_DIR)/source: $(ECO1_DIR)/source.sha256
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)
	cp -r rtl tb $(ECO1_DIR)/
	@set -e; for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	cp $< $@

eco1-source: $(ECO1_DIR)/source

# Synthesis of the patched RTL with the frozen design's settings
eco1-synth: $(ECO1_DIR)/source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth RTL_FILES="$(ECO1_RTL)"

# Bench runs on the patched RTL and bench
eco1-sim: $(ECO1_DIR)/source
	$(MAKE) --no-print-directory sim RTL_FILES="$(ECO1_RTL)" BENCH_FILES="$(addprefix $(ECO1_DIR)/,$(BENCH_FILES))" \
	  BENCH_LIST=$(ECO1_DIR)/sim/bench.f

# Equivalence of the ECO's routed netlist with the patched RTL
.PHONY: eco1-equiv-final
eco1-equiv-final: eco1-final eco1-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO1_FLOW)/results/asap7/aqe/base/6_final.v EQUIV_DIR=$(ECO1_DIR)/equiv-final \
	  SYNTH_DIR=$(ECO1_DIR)/synth RTL_FILES="$(ECO1_RTL)"

# Sign-off of the patched sources and bench, as CI runs it
.PHONY: eco1-signoff-ci
eco1-signoff-ci: $(ECO1_DIR)/source
	signoff run signoff/aqe_eco1.toml --only lock,design,bench --out build/signoff-eco1-ci

# Sign-off of the patched sources, bench, mutants and coverage
eco1-signoff-front: $(ECO1_DIR)/source
	signoff run signoff/aqe_eco1.toml --only lock,design,bench,mutants,coverage --out build/signoff-eco1-front

# Release 1.1 layout, routed by the ECO flow. That flow owns the stages in
# its folder, so the rules below pass every stage stamp there to make as
# old (-o), and no release 1.0 stage can run in it.
ECO1_LAYOUT_DIR := $(abspath $(ECO1_DIR)/flow)
ECO1_LAYOUT_RESULTS := $(ECO1_LAYOUT_DIR)/results/asap7/aqe/base
ECO1_LAYOUT_STAMP = $(ECO1_FLOW)/stamps/final
ECO1_AS_FINAL = --no-print-directory FLOW_BUILD=$(ECO1_LAYOUT_DIR) FINAL_NETLIST=$(ECO1_LAYOUT_RESULTS)/6_final.v \
  $(foreach stage,floorplan place cts route final,-o $(ECO1_LAYOUT_DIR)/stamps/$(stage))
.PHONY: eco1-checks eco1-handoff eco1-views

# Hand-off views of the ECO's layout, by the rules of release 1.0. The
# layout's own files enter the views' digest, so that a new routing rebuilds
# them whatever the ECO flow's stamp holds.
ECO1_HANDOFF_ARGS = HANDOFF_DIR=$(abspath $(ECO1_DIR)/handoff) HANDOFF_COMMITTED=$(abspath views/eco1) \
  HANDOFF_MORE_INPUTS="$(addprefix $(ECO1_LAYOUT_RESULTS)/6_final.,odb def gds v sdc)" \
  HANDOFF_HEADER="generated by 'make eco1-handoff' from the routed layout of release 1.1, copied to views/eco1/ by 'make eco1-views'; do not edit"
eco1-handoff: $(ECO1_LAYOUT_STAMP)
	$(MAKE) $(ECO1_AS_FINAL) $(ECO1_HANDOFF_ARGS) handoff

eco1-views: $(ECO1_LAYOUT_STAMP)
	$(MAKE) $(ECO1_AS_FINAL) $(ECO1_HANDOFF_ARGS) views

# The project's own checks on the ECO's layout, each by the rule that
# checks release 1.0. The floorplan is frozen at release 1.0, so its
# figures come from the 1.0 flow. The clock report reads the parasitics of
# the release 1.1 sign-off run. The hand-off ends with the view ports.
ECO1_CHECKS_DIR := $(ECO1_DIR)/checks
ECO1_CHECKS := xcheck scan-check xcheck-netlist vt-check slice-check floorplan-check clock-report handoff
ECO1_CHECK_ARGS = $(ECO1_AS_FINAL) $(ECO1_HANDOFF_ARGS) \
  XCHECK_DESIGN=eco/eco1/design.json XCHECK_WORK=$(ECO1_CHECKS_DIR)/xcheck \
  SCAN_SHIFT_WORK=$(ECO1_CHECKS_DIR)/scan_shift \
  XCHECK_NETLIST=$(ECO1_LAYOUT_RESULTS)/6_final.v XCHECK_NETLIST_WORK=$(ECO1_CHECKS_DIR)/xcheck_netlist \
  SLICE_DEF=$(ECO1_LAYOUT_RESULTS)/6_final.def SLICE_REPORT=$(ECO1_CHECKS_DIR)/slice_report.txt \
  FLOORPLAN_CHECK_DEF=$(ECO1_LAYOUT_RESULTS)/6_final.def FLOORPLAN_CHECK_PLAN=$(FLOW_BUILD)/floorplan.tcl \
  CLOCK_SPEF_DIR=build/signoff/aqe_eco1/parasitics CLOCK_REPORT_OUT=$(ECO1_CHECKS_DIR)/clock_report.txt
eco1-checks: $(ECO1_DIR)/source $(ECO1_LAYOUT_STAMP)
	@mkdir -p $(ECO1_CHECKS_DIR)
	@failed=""; for check in $(ECO1_CHECKS); do \
	  echo "eco1-checks: $$check"; \
	  $(MAKE) $(ECO1_CHECK_ARGS) $$check || { echo "eco1-checks: $$check FAILED"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-checks: FAIL,$$failed"; exit 1; fi; \
	echo "eco1-checks: $(if $(findstring n,$(firstword -$(MAKEFLAGS))),dry run of,PASS,) $(words $(ECO1_CHECKS)) checks"

# Release 2.0: a new base layout of the release 1.1 sources, with spare
# cells, by its own flow (flow/rev2.mk). That flow owns the stages in its
# folder, so the rules below pass every release 1.0 stage stamp there to make
# as old (-o), and no release 1.0 stage can run in it.
REV2_DIR := build/rev2
REV2_LAYOUT_DIR := $(abspath $(REV2_FLOW))
REV2_LAYOUT_RESULTS := $(REV2_LAYOUT_DIR)/results/asap7/aqe/base
REV2_LAYOUT_STAMP = $(REV2_FLOW)/stamps/final
REV2_AS_FINAL = --no-print-directory FLOW_BUILD=$(REV2_LAYOUT_DIR) FINAL_NETLIST=$(REV2_LAYOUT_RESULTS)/6_final.v \
  $(foreach stage,floorplan place cts route final,-o $(REV2_LAYOUT_DIR)/stamps/$(stage))
REV2_SCAN_RULE := flow/rev2/scan_rule.txt
REV2_SPARES := ^spare_[0-9]+_
REV2_HOLD_CELLS_MAX := 2421

# The release 2.0 flow starts from the release 1.1 netlist
$(REV2_NETLIST): eco1-synth
.PHONY: layout-unchanged rev2-layout-unchanged rev2-floorplan-check rev2-slack-check rev2-equiv-final rev2-scan-rule rev2-hold-cells rev2-checks \
  rev2-handoff rev2-views rev2-signoff-ci

# Release 1.0 still rebuilds to the layout that was signed off, the GDS
# compared with its time fields cleared
layout-unchanged: final
	$(PYTHON) scripts/layout_digest.py --def $(FLOW_RESULTS)/6_final.def --gds $(FLOW_RESULTS)/6_final.gds \
	  --digests signoff/aqe.layout.digests

# Release 2.0 likewise, since release 2.1 starts from its routed layout
rev2-layout-unchanged: $(REV2_LAYOUT_STAMP)
	$(PYTHON) scripts/layout_digest.py --def $(REV2_LAYOUT_RESULTS)/6_final.def --gds $(REV2_LAYOUT_RESULTS)/6_final.gds \
	  --digests signoff/aqe_rev2.layout.digests

# Any negative slack of the routed release 2.0 layout fails
rev2-slack-check: $(REV2_FLOW)/stamps/route
	$(MAKE) $(REV2_AS_FINAL) slack-report SLACK_STAGE=5_route
	$(PYTHON) scripts/slack_check.py $(REV2_LAYOUT_DIR)/slack_5_route.txt --pending /dev/null

# Equivalence of the routed release 2.0 netlist with the release 1.1 RTL
rev2-equiv-final: $(REV2_LAYOUT_STAMP) eco1-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(REV2_LAYOUT_RESULTS)/6_final.v EQUIV_DIR=$(REV2_DIR)/equiv-final \
	  SYNTH_DIR=$(ECO1_DIR)/synth RTL_FILES="$(ECO1_RTL)"

# The chains against the release 2.0 scan rule
rev2-scan-rule: $(REV2_LAYOUT_STAMP)
	$(PYTHON) scripts/scan_rule.py --rule $(REV2_SCAN_RULE) --chains $(REV2_LAYOUT_RESULTS)/scan_chains.txt \
	  --def $(REV2_LAYOUT_RESULTS)/6_final.def

# Floorplan targets held against the placed release 2.0 layout
rev2-floorplan-check: $(REV2_FLOW)/stamps/place
	$(MAKE) $(REV2_AS_FINAL) floorplan-check FLOORPLAN_CHECK_DEF=$(REV2_LAYOUT_RESULTS)/3_place.def \
	  FLOORPLAN_CHECK_PLAN=$(REV2_LAYOUT_DIR)/floorplan.tcl

# Cells that hold repair put in, against half of release 1.0's
rev2-hold-cells: $(REV2_LAYOUT_STAMP)
	$(PYTHON) scripts/hold_cells.py $(REV2_LAYOUT_RESULTS)/6_final.v --max $(REV2_HOLD_CELLS_MAX)

# Sign-off of the sources and bench of release 2.0, as CI runs it
rev2-signoff-ci: $(ECO1_DIR)/source
	signoff run signoff/aqe_rev2.toml --only lock,design,bench --out build/signoff-rev2-ci

# Hand-off views of release 2.0, by the rules of release 1.0. The layout's
# own files enter the views' digest, as for release 1.1.
REV2_HANDOFF_ARGS = HANDOFF_DIR=$(abspath $(REV2_DIR)/handoff) HANDOFF_COMMITTED=$(abspath views/rev2) \
  HANDOFF_MORE_INPUTS="$(addprefix $(REV2_LAYOUT_RESULTS)/6_final.,odb def gds v sdc)" \
  HANDOFF_HEADER="generated by 'make rev2-handoff' from the routed layout of release 2.0, copied to views/rev2/ by 'make rev2-views'; do not edit"
rev2-handoff: $(REV2_LAYOUT_STAMP)
	$(MAKE) $(REV2_AS_FINAL) $(REV2_HANDOFF_ARGS) handoff

rev2-views: $(REV2_LAYOUT_STAMP)
	$(MAKE) $(REV2_AS_FINAL) $(REV2_HANDOFF_ARGS) views

# The project's own checks on the release 2.0 layout, each by the rule that
# checks release 1.0, with the scan rule, the spares and the hold cells of
# release 2.0. The clock report reads the parasitics of the release 2.0
# sign-off run.
REV2_CHECKS_DIR := $(REV2_DIR)/checks
REV2_CHECKS := xcheck scan-check xcheck-netlist vt-check slice-check floorplan-check clock-report \
  spare-report rev2-scan-rule rev2-hold-cells handoff
REV2_CHECK_ARGS = $(REV2_AS_FINAL) $(REV2_HANDOFF_ARGS) \
  XCHECK_DESIGN=eco/eco1/design.json XCHECK_WORK=$(REV2_CHECKS_DIR)/xcheck \
  SCAN_SHIFT_WORK=$(REV2_CHECKS_DIR)/scan_shift SCAN_SHIFT_ARGS="--rule $(REV2_SCAN_RULE)" \
  XCHECK_NETLIST=$(REV2_LAYOUT_RESULTS)/6_final.v XCHECK_NETLIST_WORK=$(REV2_CHECKS_DIR)/xcheck_netlist \
  VT_ARGS="--spares '$(REV2_SPARES)'" \
  SLICE_DEF=$(REV2_LAYOUT_RESULTS)/6_final.def SLICE_REPORT=$(REV2_CHECKS_DIR)/slice_report.txt \
  FLOORPLAN_CHECK_DEF=$(REV2_LAYOUT_RESULTS)/6_final.def FLOORPLAN_CHECK_PLAN=$(REV2_LAYOUT_DIR)/floorplan.tcl \
  CLOCK_SPEF_DIR=build/signoff/aqe_rev2/parasitics CLOCK_REPORT_OUT=$(REV2_CHECKS_DIR)/clock_report.txt \
  CLOCK_REPORT_PENDING=tb/pending \
  SPARE_DEF=$(REV2_LAYOUT_RESULTS)/6_final.def SPARE_REPORT=$(REV2_CHECKS_DIR)/spare_report.txt
rev2-checks: $(ECO1_DIR)/source $(REV2_LAYOUT_STAMP)
	@mkdir -p $(REV2_CHECKS_DIR)
	@failed=""; for check in $(REV2_CHECKS); do \
	  echo "rev2-checks: $$check"; \
	  $(MAKE) $(REV2_CHECK_ARGS) $$check || { echo "rev2-checks: $$check FAILED"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "rev2-checks: FAIL,$$failed"; exit 1; fi; \
	echo "rev2-checks: $(if $(findstring n,$(firstword -$(MAKEFLAGS))),dry run of,PASS,) $(words $(REV2_CHECKS)) checks"

# Release 2.1: the release 1.1 sources with the patches of eco/eco2/ on top,
# in a copy, built as a metal-only change of the routed release 2.0 layout
# (flow/eco2.mk)
ECO2_DIR := build/eco2
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL := $(addprefix $(ECO2_DIR)/,$(RTL_FILES))
ECO2_SYNTH := $(ECO2_DIR)/synth/$(TOP).v
.PHONY: eco2-source eco2-synth eco2-sim eco2-equiv-synth
$(ECO2_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(ECO2_PATCHES),$(RTL_FILES) $(BENCH_FILES) $(ECO1_PATCHES) $(ECO2_PATCHES))

$(ECO2_DIR)/source: $(ECO2_DIR)/source.sha256
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb
	mkdir -p $(ECO2_DIR)
	cp -r rtl tb $(ECO2_DIR)/
	@set -e; for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -d $(ECO2_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	cp $< $@

eco2-source: $(ECO2_DIR)/source

# Synthesis of the patched RTL with the settings of release 2.0, the
# reference for equivalence
eco2-synth: $(ECO2_DIR)/source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_DIR)/synth RTL_FILES="$(ECO2_RTL)"

# Bench runs on the patched RTL and bench
eco2-sim: $(ECO2_DIR)/source
	$(MAKE) --no-print-directory sim RTL_FILES="$(ECO2_RTL)" BENCH_FILES="$(addprefix $(ECO2_DIR)/,$(BENCH_FILES))" \
	  BENCH_LIST=$(ECO2_DIR)/sim/bench.f

# The synthesized release 2.1 netlist against its RTL
eco2-equiv-synth: eco2-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO2_SYNTH) EQUIV_DIR=$(ECO2_DIR)/equiv-synth \
	  SYNTH_DIR=$(ECO2_DIR)/synth RTL_FILES="$(ECO2_RTL)"

# Release 2.1 layout, the routed release 2.0 layout with the patch on its
# spares (flow/eco2.mk). Its stages own their folder, as for release 2.0.
ECO2_LAYOUT_DIR := $(abspath $(ECO2_FLOW))
ECO2_LAYOUT_RESULTS := $(ECO2_LAYOUT_DIR)/results/asap7/aqe/base
ECO2_LAYOUT_STAMP = $(ECO2_FLOW)/stamps/final
ECO2_AS_FINAL = --no-print-directory FLOW_BUILD=$(ECO2_LAYOUT_DIR) FINAL_NETLIST=$(ECO2_LAYOUT_RESULTS)/6_final.v \
  $(foreach stage,floorplan place cts route final,-o $(ECO2_LAYOUT_DIR)/stamps/$(stage))
.PHONY: eco2-equiv-final eco2-signoff-ci eco2-hold-cells eco2-scan-rule eco2-handoff eco2-views eco2-checks

# Equivalence of the routed release 2.1 netlist with the release 2.1 RTL
eco2-equiv-final: $(ECO2_LAYOUT_STAMP) eco2-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO2_LAYOUT_RESULTS)/6_final.v EQUIV_DIR=$(ECO2_DIR)/equiv-final \
	  SYNTH_DIR=$(ECO2_DIR)/synth RTL_FILES="$(ECO2_RTL)"

# Sign-off of the sources and bench of release 2.1, as CI runs it
eco2-signoff-ci: $(ECO2_DIR)/source
	signoff run signoff/aqe_eco2.toml --only lock,design,bench --out build/signoff-eco2-ci

# Sign-off of the release 2.1 sources, bench, mutants and coverage
.PHONY: eco2-signoff-front
eco2-signoff-front: $(ECO2_DIR)/source
	signoff run signoff/aqe_eco2.toml --only lock,design,bench,mutants,coverage --out build/signoff-eco2-front

# The chains and the hold cells, which the patch leaves as release 2.0 built them
eco2-scan-rule: $(ECO2_LAYOUT_STAMP)
	$(PYTHON) scripts/scan_rule.py --rule $(REV2_SCAN_RULE) --chains $(ECO2_LAYOUT_RESULTS)/scan_chains.txt \
	  --def $(ECO2_LAYOUT_RESULTS)/6_final.def

eco2-hold-cells: $(ECO2_LAYOUT_STAMP)
	$(PYTHON) scripts/hold_cells.py $(ECO2_LAYOUT_RESULTS)/6_final.v --max $(REV2_HOLD_CELLS_MAX)

# Hand-off views of release 2.1, by the rules of release 1.0
ECO2_HANDOFF_ARGS = HANDOFF_DIR=$(abspath $(ECO2_DIR)/handoff) HANDOFF_COMMITTED=$(abspath views/eco2) \
  HANDOFF_MORE_INPUTS="$(addprefix $(ECO2_LAYOUT_RESULTS)/6_final.,odb def gds v sdc)" \
  HANDOFF_HEADER="generated by 'make eco2-handoff' from the routed layout of release 2.1, copied to views/eco2/ by 'make eco2-views'; do not edit"
eco2-handoff: $(ECO2_LAYOUT_STAMP)
	$(MAKE) $(ECO2_AS_FINAL) $(ECO2_HANDOFF_ARGS) handoff

eco2-views: $(ECO2_LAYOUT_STAMP)
	$(MAKE) $(ECO2_AS_FINAL) $(ECO2_HANDOFF_ARGS) views

# Release 2.1 likewise, since its layout stays signed off beside release 3.0
.PHONY: eco2-layout-unchanged
eco2-layout-unchanged: $(ECO2_LAYOUT_STAMP)
	$(PYTHON) scripts/layout_digest.py --def $(ECO2_LAYOUT_RESULTS)/6_final.def --gds $(ECO2_LAYOUT_RESULTS)/6_final.gds \
	  --digests signoff/aqe_eco2.layout.digests

# The LEF abstract of release 2.1 must equal release 2.0's below its
# header line, since the change moves no pin and no cell
.PHONY: eco2-lef-same
eco2-lef-same: $(ECO2_LAYOUT_STAMP)
	@tail -n +2 views/rev2/aqe.lef > $(ECO2_DIR)/rev2_lef_body.txt
	@tail -n +2 $(ECO2_DIR)/handoff/aqe.lef > $(ECO2_DIR)/eco2_lef_body.txt
	@cmp $(ECO2_DIR)/rev2_lef_body.txt $(ECO2_DIR)/eco2_lef_body.txt \
	  && echo "eco2-lef-same: PASS, the release 2.1 LEF equals release 2.0's below the header line" \
	  || { echo "eco2-lef-same: FAIL, the release 2.1 LEF differs from release 2.0's"; exit 1; }

# The spares of the routed release 2.1 layout against the patch's list
.PHONY: eco2-spare-report
eco2-spare-report: $(ECO2_LAYOUT_STAMP)
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(ECO2_LAYOUT_RESULTS)/6_final.def \
	  SPARE_REPORT=$(ECO2_CHECKS_DIR)/spare_report.txt SPARE_PATCH=$(ECO2_SPARES)

# The project's own checks on the release 2.1 layout, by the rules of
# release 2.0. The spare report reads the patch's list, and the clock
# report the parasitics of the release 2.1 sign-off run.
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks
ECO2_CHECKS := xcheck scan-check xcheck-netlist vt-check slice-check floorplan-check clock-report \
  spare-report eco2-scan-rule eco2-hold-cells handoff eco2-lef-same
ECO2_CHECK_ARGS = $(ECO2_AS_FINAL) $(ECO2_HANDOFF_ARGS) \
  XCHECK_DESIGN=eco/eco2/design.json XCHECK_WORK=$(ECO2_CHECKS_DIR)/xcheck \
  SCAN_SHIFT_WORK=$(ECO2_CHECKS_DIR)/scan_shift SCAN_SHIFT_ARGS="--rule $(REV2_SCAN_RULE)" \
  XCHECK_NETLIST=$(ECO2_LAYOUT_RESULTS)/6_final.v XCHECK_NETLIST_WORK=$(ECO2_CHECKS_DIR)/xcheck_netlist \
  VT_ARGS="--spares '$(REV2_SPARES)'" \
  SLICE_DEF=$(ECO2_LAYOUT_RESULTS)/6_final.def SLICE_REPORT=$(ECO2_CHECKS_DIR)/slice_report.txt \
  FLOORPLAN_CHECK_DEF=$(ECO2_LAYOUT_RESULTS)/6_final.def FLOORPLAN_CHECK_PLAN=$(REV2_LAYOUT_DIR)/floorplan.tcl \
  CLOCK_SPEF_DIR=build/signoff/aqe_eco2/parasitics CLOCK_REPORT_OUT=$(ECO2_CHECKS_DIR)/clock_report.txt \
  CLOCK_REPORT_PENDING=tb/pending \
  SPARE_DEF=$(ECO2_LAYOUT_RESULTS)/6_final.def SPARE_REPORT=$(ECO2_CHECKS_DIR)/spare_report.txt \
  SPARE_PATCH=$(ECO2_SPARES)
eco2-checks: $(ECO2_DIR)/source $(ECO2_LAYOUT_STAMP)
	@mkdir -p $(ECO2_CHECKS_DIR)
	@failed=""; for check in $(ECO2_CHECKS); do \
	  echo "eco2-checks: $$check"; \
	  $(MAKE) $(ECO2_CHECK_ARGS) $$check || { echo "eco2-checks: $$check FAILED"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-checks: FAIL,$$failed"; exit 1; fi; \
	echo "eco2-checks: $(if $(findstring n,$(firstword -$(MAKEFLAGS))),dry run of,PASS,) $(words $(ECO2_CHECKS)) checks"

# Release 3.0: a 1.5 GHz speed grade of release 2.1 on a new base layout.
# Its sources are release 2.1's with any patch of eco/rev3/ on top, in a
# copy, and its design description (eco/rev3/design.json) clocks the bench
# and every period of its build at 666 ps.
REV3_DIR := build/rev3
REV3_DESIGN := eco/rev3/design.json
REV3_PATCHES := $(sort $(wildcard eco/rev3/*.patch))
REV3_RTL := $(addprefix $(REV3_DIR)/,$(RTL_FILES))
REV3_SYNTH := $(REV3_DIR)/synth/$(TOP).v
REV3_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print([c for c in json.load(open("$(REV3_DESIGN)"))["clocks"] if c["port"] == "clk"][0]["period_ns"])')
.PHONY: rev3-source rev3-synth rev3-sim rev3-equiv-synth rev3-signoff-ci rev3-signoff-front
$(REV3_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(ECO2_PATCHES) $(REV3_PATCHES),$(RTL_FILES) $(BENCH_FILES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(REV3_PATCHES))

$(REV3_DIR)/source: $(REV3_DIR)/source.sha256
	rm -rf $(REV3_DIR)/rtl $(REV3_DIR)/tb
	mkdir -p $(REV3_DIR)
	cp -r rtl tb $(REV3_DIR)/
	@set -e; for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(REV3_PATCHES); do \
	  echo "rev3: applying $$patch"; \
	  patch -d $(REV3_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	cp $< $@

rev3-source: $(REV3_DIR)/source

# Synthesis of the release 3.0 sources for 666 ps with release 2.0's settings.
# Every make below that reaches the synthesis folder passes the same
# settings: with another constraints file its stamp would change, and the
# netlist would be synthesized again at that file's period.
REV3_SYNTH_ARGS = SYNTH_DIR=$(REV3_DIR)/synth RTL_FILES="$(REV3_RTL)" FUNC_SDC=constraints/aqe_rev3_func.sdc
rev3-synth: $(REV3_DIR)/source
	$(MAKE) --no-print-directory synth $(REV3_SYNTH_ARGS)

# Bench runs on the release 3.0 sources at the description's period
rev3-sim: $(REV3_DIR)/source
	$(MAKE) --no-print-directory sim RTL_FILES="$(REV3_RTL)" BENCH_FILES="$(addprefix $(REV3_DIR)/,$(BENCH_FILES))" \
	  BENCH_LIST=$(REV3_DIR)/sim/bench.f CORE_PERIOD_NS=$(REV3_PERIOD_NS)

# The synthesized release 3.0 netlist against its RTL
rev3-equiv-synth: rev3-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(REV3_SYNTH) EQUIV_DIR=$(REV3_DIR)/equiv-synth $(REV3_SYNTH_ARGS)

# The release 3.0 flow starts from its own synthesized netlist
$(REV3_NETLIST): rev3-synth

# Sign-off of the sources and bench of release 3.0, as CI runs it
rev3-signoff-ci: $(REV3_DIR)/source
	signoff run signoff/aqe_rev3.toml --only lock,design,bench --out build/signoff-rev3-ci

# Sign-off of the release 3.0 sources, bench, mutants and coverage
rev3-signoff-front: $(REV3_DIR)/source
	signoff run signoff/aqe_rev3.toml --only lock,design,bench,mutants,coverage --out build/signoff-rev3-front

# Release 3.0 layout (flow/rev3.mk). Its stages own their folder, as for
# release 2.0.
REV3_LAYOUT_DIR := $(abspath $(REV3_FLOW))
REV3_LAYOUT_RESULTS := $(REV3_LAYOUT_DIR)/results/asap7/aqe/base
REV3_LAYOUT_STAMP = $(REV3_FLOW)/stamps/final
REV3_AS_FINAL = --no-print-directory FLOW_BUILD=$(REV3_LAYOUT_DIR) FINAL_NETLIST=$(REV3_LAYOUT_RESULTS)/6_final.v \
  FLOW_SDC=$(REV3_SDC) FUNC_SDC=constraints/aqe_rev3_func.sdc \
  $(foreach stage,floorplan place cts route final,-o $(REV3_LAYOUT_DIR)/stamps/$(stage))
.PHONY: rev3-equiv-final rev3-slack-check rev3-floorplan-check rev3-scan-rule rev3-hold-cells rev3-spare-report \
  rev3-handoff rev3-views rev3-lef-same rev3-checks

# Equivalence of the routed release 3.0 netlist with its RTL
rev3-equiv-final: $(REV3_LAYOUT_STAMP) rev3-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(REV3_LAYOUT_RESULTS)/6_final.v EQUIV_DIR=$(REV3_DIR)/equiv-final \
	  $(REV3_SYNTH_ARGS)

# Any negative slack of the routed release 3.0 layout fails
rev3-slack-check: $(REV3_FLOW)/stamps/route
	$(MAKE) $(REV3_AS_FINAL) slack-report SLACK_STAGE=5_route
	$(PYTHON) scripts/slack_check.py $(REV3_LAYOUT_DIR)/slack_5_route.txt --pending /dev/null

# Floorplan targets held against the placed release 3.0 layout
rev3-floorplan-check: $(REV3_FLOW)/stamps/place
	$(MAKE) $(REV3_AS_FINAL) floorplan-check FLOORPLAN_CHECK_DEF=$(REV3_LAYOUT_RESULTS)/3_place.def \
	  FLOORPLAN_CHECK_PLAN=$(REV3_LAYOUT_DIR)/floorplan.tcl

# The chains against release 2.0's scan rule, which release 3.0 keeps
rev3-scan-rule: $(REV3_LAYOUT_STAMP)
	$(PYTHON) scripts/scan_rule.py --rule $(REV2_SCAN_RULE) --chains $(REV3_LAYOUT_RESULTS)/scan_chains.txt \
	  --def $(REV3_LAYOUT_RESULTS)/6_final.def

# Cells that hold repair put in, against release 2.0's bound
rev3-hold-cells: $(REV3_LAYOUT_STAMP)
	$(PYTHON) scripts/hold_cells.py $(REV3_LAYOUT_RESULTS)/6_final.v --max $(REV2_HOLD_CELLS_MAX)

# Spare clusters of the routed release 3.0 layout
rev3-spare-report: $(REV3_LAYOUT_STAMP)
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(REV3_LAYOUT_RESULTS)/6_final.def \
	  SPARE_REPORT=$(REV3_DIR)/checks/spare_report.txt

# Hand-off views of release 3.0, by the rules of release 1.0, with its own
# functional constraints
REV3_HANDOFF_DIR := $(abspath $(REV3_DIR)/handoff)
REV3_HANDOFF_ARGS = HANDOFF_DIR=$(REV3_HANDOFF_DIR) HANDOFF_COMMITTED=$(abspath views/rev3) \
  HANDOFF_SDCS="$(REV3_HANDOFF_DIR)/aqe_rev3_func.sdc $(REV3_HANDOFF_DIR)/aqe_shift.sdc" \
  HANDOFF_MORE_INPUTS="$(addprefix $(REV3_LAYOUT_RESULTS)/6_final.,odb def gds v sdc)" \
  HANDOFF_HEADER="generated by 'make rev3-handoff' from the routed layout of release 3.0, copied to views/rev3/ by 'make rev3-views'; do not edit"
rev3-handoff: $(REV3_LAYOUT_STAMP)
	$(MAKE) $(REV3_AS_FINAL) $(REV3_HANDOFF_ARGS) handoff

rev3-views: $(REV3_LAYOUT_STAMP)
	$(MAKE) $(REV3_AS_FINAL) $(REV3_HANDOFF_ARGS) views

# The LEF abstract of release 3.0 must equal release 2.1's below its header
# line, since the outline, pins and pad straps stay
rev3-lef-same: $(REV3_LAYOUT_STAMP)
	@mkdir -p $(REV3_DIR)/checks
	@tail -n +2 views/eco2/aqe.lef > $(REV3_DIR)/checks/eco2_lef_body.txt
	@tail -n +2 $(REV3_HANDOFF_DIR)/aqe.lef > $(REV3_DIR)/checks/rev3_lef_body.txt
	@cmp $(REV3_DIR)/checks/eco2_lef_body.txt $(REV3_DIR)/checks/rev3_lef_body.txt \
	  && echo "rev3-lef-same: PASS, the release 3.0 LEF equals release 2.1's below the header line" \
	  || { echo "rev3-lef-same: FAIL, the release 3.0 LEF differs from release 2.1's"; exit 1; }

# The project's own checks on the release 3.0 layout, by the rules of
# release 2.0. The clock report reads the parasitics of the release 3.0
# sign-off run and no pending list, so every clock pin must meet its slew.
REV3_CHECKS_DIR := $(REV3_DIR)/checks
REV3_CHECKS := xcheck scan-check xcheck-netlist vt-check slice-check floorplan-check clock-report \
  spare-report rev3-scan-rule rev3-hold-cells rev3-route-margin handoff rev3-lef-same
REV3_CHECK_ARGS = $(REV3_AS_FINAL) $(REV3_HANDOFF_ARGS) \
  XCHECK_DESIGN=$(REV3_DESIGN) XCHECK_WORK=$(REV3_CHECKS_DIR)/xcheck \
  SCAN_SHIFT_WORK=$(REV3_CHECKS_DIR)/scan_shift SCAN_SHIFT_ARGS="--rule $(REV2_SCAN_RULE)" \
  XCHECK_NETLIST=$(REV3_LAYOUT_RESULTS)/6_final.v XCHECK_NETLIST_WORK=$(REV3_CHECKS_DIR)/xcheck_netlist \
  VT_ARGS="--spares '$(REV2_SPARES)'" \
  SLICE_DEF=$(REV3_LAYOUT_RESULTS)/6_final.def SLICE_REPORT=$(REV3_CHECKS_DIR)/slice_report.txt \
  FLOORPLAN_CHECK_DEF=$(REV3_LAYOUT_RESULTS)/6_final.def FLOORPLAN_CHECK_PLAN=$(REV3_LAYOUT_DIR)/floorplan.tcl \
  CLOCK_SPEF_DIR=build/signoff/aqe_rev3/parasitics CLOCK_REPORT_OUT=$(REV3_CHECKS_DIR)/clock_report.txt \
  CLOCK_REPORT_PENDING= \
  SPARE_DEF=$(REV3_LAYOUT_RESULTS)/6_final.def SPARE_REPORT=$(REV3_CHECKS_DIR)/spare_report.txt
rev3-checks: $(REV3_DIR)/source $(REV3_LAYOUT_STAMP)
	@mkdir -p $(REV3_CHECKS_DIR)
	@failed=""; for check in $(REV3_CHECKS); do \
	  echo "rev3-checks: $$check"; \
	  $(MAKE) $(REV3_CHECK_ARGS) $$check || { echo "rev3-checks: $$check FAILED"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "rev3-checks: FAIL,$$failed"; exit 1; fi; \
	echo "rev3-checks: $(if $(findstring n,$(firstword -$(MAKEFLAGS))),dry run of,PASS,) $(words $(REV3_CHECKS)) checks"

# Release 3.1: a low-power stepping of release 3.0 on a new base layout.
# Its sources are release 2.1's with the patches of eco/lp/ on top, in a
# copy, and its design description (eco/lp/design.json) clocks the bench and
# every period of its build at 666 ps, as for release 3.0.
LP_DIR := build/lp
LP_DESIGN := eco/lp/design.json
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
LP_RELEASE := 3.1
LP_CONFIG := aqe_lp
LP_VIEWS := views/lp
LP_TARGETS := lp
LP_BENCH_COLUMNS :=
LP_RTL := $(addprefix $(LP_DIR)/,$(RTL_FILES))
LP_SYNTH := $(LP_DIR)/synth/$(TOP).v
LP_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print([c for c in json.load(open("$(LP_DESIGN)"))["clocks"] if c["port"] == "clk"][0]["period_ns"])')
.PHONY: lp-source lp-synth lp-sim lp-equiv-synth lp-signoff-ci lp-signoff-front lp-gate-check
$(LP_DIR)/source.sha256: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES),$(RTL_FILES) $(BENCH_FILES) $(ECO1_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES))

$(LP_DIR)/source: $(LP_DIR)/source.sha256
	rm -rf $(LP_DIR)/rtl $(LP_DIR)/tb
	mkdir -p $(LP_DIR)
	cp -r rtl tb $(LP_DIR)/
	@set -e; for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(LP_PATCHES); do \
	  echo "lp: applying $$patch"; \
	  patch -d $(LP_DIR) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	cp $< $@

lp-source: $(LP_DIR)/source

# Synthesis of the release 3.1 sources for 666 ps with release 3.0's
# constraints. Every make that reaches the synthesis folder passes the same
# settings.
LP_SYNTH_ARGS = SYNTH_DIR=$(LP_DIR)/synth RTL_FILES="$(LP_RTL)" FUNC_SDC=constraints/aqe_rev3_func.sdc
lp-synth: $(LP_DIR)/source
	$(MAKE) --no-print-directory synth $(LP_SYNTH_ARGS)

# Bench runs on the release 3.1 sources at the description's period
lp-sim: $(LP_DIR)/source
	$(MAKE) --no-print-directory sim RTL_FILES="$(LP_RTL)" BENCH_FILES="$(addprefix $(LP_DIR)/,$(BENCH_FILES))" \
	  BENCH_LIST=$(LP_DIR)/sim/bench.f CORE_PERIOD_NS=$(LP_PERIOD_NS) BENCH_COLUMNS="$(LP_BENCH_COLUMNS)"

# The synthesized release 3.1 netlist against its RTL
lp-equiv-synth: lp-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(LP_SYNTH) EQUIV_DIR=$(LP_DIR)/equiv-synth $(LP_SYNTH_ARGS)

# The release 3.1 flow starts from its own synthesized netlist
$(LP_NETLIST): lp-synth

# Sign-off of the sources and bench of release 3.1, as CI runs it
lp-signoff-ci: $(LP_DIR)/source
	signoff run signoff/$(LP_CONFIG).toml --only lock,design,bench --out build/signoff-$(LP_CONFIG)-ci

# Sign-off of the release 3.1 sources, bench, mutants and coverage
lp-signoff-front: $(LP_DIR)/source
	signoff run signoff/$(LP_CONFIG).toml --only lock,design,bench,mutants,coverage --out build/signoff-$(LP_CONFIG)-front

# A bench run that must fail, with BENCH_EXPECT in its log
.PHONY: bench-expect-fail
bench-expect-fail: $(BENCH_LIST)
	@echo "bench-expect-fail: $(BENCH_TOP) $(BENCH_ARGS), expecting '$(BENCH_EXPECT)'"
	@if $(call run_bench,$(BENCH_ARGS),$(SIM_DIR)expect_fail.log,$(BENCH_PARAMETERS)); then \
	  echo "bench-expect-fail: FAIL, the run passed"; exit 1; fi; \
	grep -m3 "$(BENCH_EXPECT)" $(SIM_DIR)expect_fail.log \
	  || { echo "bench-expect-fail: FAIL, the run failed without the expected message"; exit 1; }; \
	echo "bench-expect-fail: PASS, the run failed on the expected message"

# The SRAM wrappers' gate assertion on wrong enables: each case of
# tests/cases/lp_wrong_enable drops part of a gate enable in a copy of the
# release 3.1 sources, and its bench run must fail on the assertion
LP_GATE_CHECK_DIR := $(LP_DIR)/gate_check
LP_WRONG_ENABLES := block_stage:vectors line_buffer:linebuf
lp-gate-check: $(LP_DIR)/source
	@failed=""; for case in $(LP_WRONG_ENABLES); do \
	  unit=$${case%%:*}; test=$${case##*:}; dir=$(LP_GATE_CHECK_DIR)/$$unit; \
	  echo "lp-gate-check: $$unit without part of its enable, +test=$$test"; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(LP_DIR)/rtl $(LP_DIR)/tb $$dir/ \
	    && patch -d $$dir -p1 --no-backup-if-mismatch --quiet < tests/cases/lp_wrong_enable/$$unit.patch \
	    && $(MAKE) --no-print-directory bench-expect-fail RTL_FILES="$(addprefix $$dir/,$(RTL_FILES))" \
	      BENCH_FILES="$(addprefix $$dir/,$(BENCH_FILES))" BENCH_LIST=$$dir/sim/bench.f CORE_PERIOD_NS=$(LP_PERIOD_NS) \
	      BENCH_ARGS=+test=$$test BENCH_EXPECT="with the clock gate closed" \
	    || failed="$$failed $$unit"; \
	done; \
	if [ -n "$$failed" ]; then echo "lp-gate-check: FAIL,$$failed"; exit 1; fi; \
	echo "lp-gate-check: PASS, $(words $(LP_WRONG_ENABLES)) wrong enables caught by the assertion"

# Power of a signed-off layout by group of cells, with the SRAMs' clock and
# chip-enable activity. The sign-off configuration is read for power.macro_mw
# together with the files that it includes.
POWER_TABLE_CONFIG ?= $(LP_CONFIG)
POWER_TABLE_OUT = $(LP_DIR)/checks/power_table_$(POWER_TABLE_CONFIG)
.PHONY: lp-power-table
lp-power-table:
	$(PYTHON) scripts/power_table.py --signoff build/signoff/$(POWER_TABLE_CONFIG) \
	  --power-toml signoff/$(POWER_TABLE_CONFIG).toml --out $(POWER_TABLE_OUT).txt --json $(POWER_TABLE_OUT).json

# Release 3.1 layout (flow/lp.mk). Its stages own their folder, as for
# release 2.0.
LP_LAYOUT_DIR := $(abspath $(LP_FLOW))
LP_LAYOUT_RESULTS := $(LP_LAYOUT_DIR)/results/asap7/aqe/base
LP_LAYOUT_STAMP = $(LP_FLOW)/stamps/final
LP_AS_FINAL = --no-print-directory FLOW_BUILD=$(LP_LAYOUT_DIR) FINAL_NETLIST=$(LP_LAYOUT_RESULTS)/6_final.v \
  FLOW_SDC=$(LP_SDC) FUNC_SDC=constraints/aqe_rev3_func.sdc \
  $(foreach stage,floorplan place cts route final,-o $(LP_LAYOUT_DIR)/stamps/$(stage))
.PHONY: lp-equiv-final lp-slack-check lp-floorplan-check lp-scan-rule lp-hold-cells lp-spare-report \
  lp-handoff lp-views lp-lef-same lp-checks

# Equivalence of the routed release 3.1 netlist with its RTL
lp-equiv-final: $(LP_LAYOUT_STAMP) lp-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(LP_LAYOUT_RESULTS)/6_final.v EQUIV_DIR=$(LP_DIR)/equiv-final \
	  $(LP_SYNTH_ARGS)

# Negative slack of the routed release 3.1 layout must be within its pending row
lp-slack-check: $(LP_FLOW)/stamps/route
	$(MAKE) $(LP_AS_FINAL) slack-report SLACK_STAGE=5_route
	$(PYTHON) scripts/slack_check.py $(LP_LAYOUT_DIR)/slack_5_route.txt \
	  --release $(LP_RELEASE) --check $(LP_TARGETS)-slack-check

# Floorplan targets held against the placed release 3.1 layout
lp-floorplan-check: $(LP_FLOW)/stamps/place
	$(MAKE) $(LP_AS_FINAL) floorplan-check FLOORPLAN_CHECK_DEF=$(LP_LAYOUT_RESULTS)/3_place.def \
	  FLOORPLAN_CHECK_PLAN=$(LP_LAYOUT_DIR)/floorplan.tcl

# The chains against release 2.0's scan rule, which release 3.1 keeps
lp-scan-rule: $(LP_LAYOUT_STAMP)
	$(PYTHON) scripts/scan_rule.py --rule $(REV2_SCAN_RULE) --chains $(LP_LAYOUT_RESULTS)/scan_chains.txt \
	  --def $(LP_LAYOUT_RESULTS)/6_final.def

# Cells that hold repair put in, against release 2.0's bound
lp-hold-cells: $(LP_LAYOUT_STAMP)
	$(PYTHON) scripts/hold_cells.py $(LP_LAYOUT_RESULTS)/6_final.v --max $(REV2_HOLD_CELLS_MAX)

# Spare clusters of the routed release 3.1 layout
lp-spare-report: $(LP_LAYOUT_STAMP)
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(LP_LAYOUT_RESULTS)/6_final.def \
	  SPARE_REPORT=$(LP_DIR)/checks/spare_report.txt

# Hand-off views of release 3.1, by the rules of release 1.0, with its own
# functional constraints
LP_HANDOFF_DIR := $(abspath $(LP_DIR)/handoff)
LP_HANDOFF_ARGS = HANDOFF_DIR=$(LP_HANDOFF_DIR) HANDOFF_COMMITTED=$(abspath $(LP_VIEWS)) \
  HANDOFF_SDCS="$(LP_HANDOFF_DIR)/aqe_rev3_func.sdc $(LP_HANDOFF_DIR)/aqe_shift.sdc" \
  HANDOFF_MORE_INPUTS="$(addprefix $(LP_LAYOUT_RESULTS)/6_final.,odb def gds v sdc)" \
  HANDOFF_HEADER="generated by 'make $(LP_TARGETS)-handoff' from the routed layout of release $(LP_RELEASE), copied to $(LP_VIEWS)/ by 'make $(LP_TARGETS)-views'; do not edit"
lp-handoff: $(LP_LAYOUT_STAMP)
	$(MAKE) $(LP_AS_FINAL) $(LP_HANDOFF_ARGS) handoff

lp-views: $(LP_LAYOUT_STAMP)
	$(MAKE) $(LP_AS_FINAL) $(LP_HANDOFF_ARGS) views

# The LEF abstract of release 3.1 must equal release 3.0's below its header
# line, since the outline, pins and pad straps stay
lp-lef-same: $(LP_LAYOUT_STAMP)
	@mkdir -p $(LP_DIR)/checks
	@tail -n +2 views/rev3/aqe.lef > $(LP_DIR)/checks/rev3_lef_body.txt
	@tail -n +2 $(LP_HANDOFF_DIR)/aqe.lef > $(LP_DIR)/checks/lp_lef_body.txt
	@cmp $(LP_DIR)/checks/rev3_lef_body.txt $(LP_DIR)/checks/lp_lef_body.txt \
	  && echo "lp-lef-same: PASS, the release $(LP_RELEASE) LEF equals release 3.0's below the header line" \
	  || { echo "lp-lef-same: FAIL, the release $(LP_RELEASE) LEF differs from release 3.0's"; exit 1; }

# Each SRAM's clock pin behind a gate of its own, arriving within the
# registers' span at SS, on the parasitics that sign-off extracted
SRAM_CLOCKS_DEF ?= $(LP_LAYOUT_RESULTS)/6_final.def
SRAM_CLOCKS_SPEF_DIR ?= build/signoff/$(LP_CONFIG)/parasitics
SRAM_CLOCKS_OUT ?= $(LP_DIR)/checks/sram_clocks.txt
.PHONY: lp-sram-clocks
lp-sram-clocks:
	@mkdir -p $(dir $(SRAM_CLOCKS_OUT))
	CLOCK_REPORT_SETUP=flow/clock_report_setup.tcl CLOCK_REPORT_DEF=$(SRAM_CLOCKS_DEF) \
	  CLOCK_REPORT_SDC=constraints/aqe_rev3_func.sdc CLOCK_REPORT_SPEF_DIR=$(SRAM_CLOCKS_SPEF_DIR) \
	  SRAM_CLOCKS_FILE=$(SRAM_CLOCKS_OUT) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit scripts/sram_clocks.tcl

# The project's own checks on the release 3.1 layout: release 3.0's, the
# power table, the gate assertion's failing runs and the SRAM gates. The
# clock report, the SRAM gates and the power table read the release 3.1
# sign-off run, and the clock report no pending list, so every clock pin
# must meet its slew.
LP_CHECKS_DIR := $(LP_DIR)/checks
LP_CHECKS := xcheck scan-check xcheck-netlist vt-check slice-check floorplan-check clock-report \
  spare-report lp-scan-rule lp-hold-cells lp-route-margin handoff lp-lef-same lp-power-table lp-gate-check \
  lp-sram-clocks
LP_CHECK_ARGS = $(LP_AS_FINAL) $(LP_HANDOFF_ARGS) \
  XCHECK_DESIGN=$(LP_DESIGN) XCHECK_WORK=$(LP_CHECKS_DIR)/xcheck \
  SCAN_SHIFT_WORK=$(LP_CHECKS_DIR)/scan_shift SCAN_SHIFT_ARGS="--rule $(REV2_SCAN_RULE)" \
  XCHECK_NETLIST=$(LP_LAYOUT_RESULTS)/6_final.v XCHECK_NETLIST_WORK=$(LP_CHECKS_DIR)/xcheck_netlist \
  VT_ARGS="--spares '$(REV2_SPARES)'" \
  SLICE_DEF=$(LP_LAYOUT_RESULTS)/6_final.def SLICE_REPORT=$(LP_CHECKS_DIR)/slice_report.txt \
  FLOORPLAN_CHECK_DEF=$(LP_LAYOUT_RESULTS)/6_final.def FLOORPLAN_CHECK_PLAN=$(LP_LAYOUT_DIR)/floorplan.tcl \
  CLOCK_SPEF_DIR=build/signoff/$(LP_CONFIG)/parasitics CLOCK_REPORT_OUT=$(LP_CHECKS_DIR)/clock_report.txt \
  CLOCK_REPORT_PENDING= \
  SPARE_DEF=$(LP_LAYOUT_RESULTS)/6_final.def SPARE_REPORT=$(LP_CHECKS_DIR)/spare_report.txt
lp-checks: $(LP_DIR)/source $(LP_LAYOUT_STAMP)
	@mkdir -p $(LP_CHECKS_DIR)
	@failed=""; for check in $(LP_CHECKS); do \
	  echo "lp-checks: $$check"; \
	  $(MAKE) $(LP_CHECK_ARGS) $$check || { echo "lp-checks: $$check FAILED"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "lp-checks: FAIL,$$failed"; exit 1; fi; \
	echo "lp-checks: $(if $(findstring n,$(firstword -$(MAKEFLAGS))),dry run of,PASS,) $(words $(LP_CHECKS)) checks"

# Release 4.0 layout (flow/rev4.mk), from release 3.1's netlist. Its
# stages own their folder, as for release 2.0.
REV4_DIR := build/rev4
REV4_RELEASE := 4.0
REV4_CONFIG := aqe_rev4
REV4_VIEWS := views/rev4
REV4_TARGETS := rev4
REV4_LAYOUT_DIR := $(abspath $(REV4_FLOW))
REV4_LAYOUT_RESULTS := $(REV4_LAYOUT_DIR)/results/asap7/aqe/base
REV4_LAYOUT_STAMP = $(REV4_FLOW)/stamps/final
REV4_AS_FINAL = --no-print-directory FLOW_BUILD=$(REV4_LAYOUT_DIR) FINAL_NETLIST=$(REV4_LAYOUT_RESULTS)/6_final.v \
  FLOW_SDC=$(REV4_SDC) FUNC_SDC=constraints/aqe_rev3_func.sdc FLOW_POWER_TOML=$(abspath signoff/aqe_rev4.power.toml) \
  $(foreach stage,floorplan place cts route final,-o $(REV4_LAYOUT_DIR)/stamps/$(stage))
.PHONY: rev4-signoff-ci rev4-equiv-final rev4-slack-check rev4-floorplan-check rev4-scan-rule rev4-hold-cells \
  rev4-spare-report rev4-outline rev4-clock-levels rev4-handoff rev4-views rev4-lef-ports rev4-sram-clocks \
  rev4-power-table rev4-checks lp-layout-unchanged

# Release 4.0 lays out release 3.1's netlist, copied into its own folder
$(REV4_NETLIST): $(LP_NETLIST)
	@mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

# Lock, design and bench of release 4.0's configuration, on release 3.1's sources
rev4-signoff-ci: $(LP_DIR)/source
	signoff run signoff/$(REV4_CONFIG).toml --only lock,design,bench --out build/signoff-$(REV4_CONFIG)-ci

# Equivalence of the routed release 4.0 netlist with release 3.1's RTL
rev4-equiv-final: $(REV4_LAYOUT_STAMP) lp-synth
	$(MAKE) --no-print-directory equiv NETLIST=$(REV4_LAYOUT_RESULTS)/6_final.v EQUIV_DIR=$(REV4_DIR)/equiv-final \
	  $(LP_SYNTH_ARGS)

# Negative slack of the routed layout on the router's estimate, with
# release 4.0's own settings and layer parasitics, must be within its
# release's clause of the pending list, and release 4.0 has none
rev4-slack-check: $(REV4_FLOW)/stamps/route
	@rm -f $(REV4_LAYOUT_DIR)/slack_5_route.txt
	SLACK_STAGE=5_route SLACK_SUMMARY=$(REV4_LAYOUT_DIR)/slack_5_route.txt \
	  $(REV4_FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_slack.tcl RUN_LOG_NAME_STEM=slack_5_route
	$(PYTHON) scripts/slack_check.py $(REV4_LAYOUT_DIR)/slack_5_route.txt \
	  --release $(REV4_RELEASE) --check $(REV4_TARGETS)-slack-check

# Floorplan targets held against the placed release 4.0 layout
rev4-floorplan-check: $(REV4_FLOW)/stamps/place
	$(MAKE) $(REV4_AS_FINAL) floorplan-check FLOORPLAN_CHECK_DEF=$(REV4_LAYOUT_RESULTS)/3_place.def \
	  FLOORPLAN_CHECK_PLAN=$(REV4_LAYOUT_DIR)/floorplan.tcl

# The chains against release 2.0's scan rule, which release 4.0 keeps
rev4-scan-rule: $(REV4_LAYOUT_STAMP)
	$(PYTHON) scripts/scan_rule.py --rule $(REV2_SCAN_RULE) --chains $(REV4_LAYOUT_RESULTS)/scan_chains.txt \
	  --def $(REV4_LAYOUT_RESULTS)/6_final.def

# Cells that hold repair put in, against release 2.0's bound
rev4-hold-cells: $(REV4_LAYOUT_STAMP)
	$(PYTHON) scripts/hold_cells.py $(REV4_LAYOUT_RESULTS)/6_final.v --max $(REV2_HOLD_CELLS_MAX)

# Spare clusters of the routed release 4.0 layout
rev4-spare-report: $(REV4_LAYOUT_STAMP)
	$(MAKE) --no-print-directory spare-report SPARE_DEF=$(REV4_LAYOUT_RESULTS)/6_final.def \
	  SPARE_REPORT=$(REV4_DIR)/checks/spare_report.txt

# The L of the routed layout: at most 37,760 um2 with the lookahead block's
# notch of 118.26 um, and a bounding box of at most 51,746 um2
rev4-outline: $(REV4_LAYOUT_STAMP)
	$(PYTHON) scripts/outline_check.py $(REV4_LAYOUT_RESULTS)/6_final.def --max-area 37760 --min-notch 118.26 \
	  --max-box 51746

# The clk tree's depth against its plan (doc/floorplan.rst, Release 4.0):
# every register at most REV4_CLOCK_LEVELS cells from the port, and the
# deepest exactly there
REV4_CLOCK_LEVELS = 9
rev4-clock-levels: $(REV4_LAYOUT_STAMP)
	@mkdir -p $(REV4_DIR)/checks
	LEVELS_DB=$(REV4_LAYOUT_RESULTS)/6_final.odb LEVELS_PLAN=$(REV4_CLOCK_LEVELS) \
	  LEVELS_OUT=$(REV4_DIR)/checks/clock_levels.txt $(LAYOUT_RUN) scripts/clock_levels.tcl

# Hand-off views of release 4.0, by the rules of release 1.0, with release
# 3.0's functional constraints
REV4_HANDOFF_DIR := $(abspath $(REV4_DIR)/handoff)
REV4_HANDOFF_ARGS = HANDOFF_DIR=$(REV4_HANDOFF_DIR) HANDOFF_COMMITTED=$(abspath $(REV4_VIEWS)) \
  HANDOFF_SDCS="$(REV4_HANDOFF_DIR)/aqe_rev3_func.sdc $(REV4_HANDOFF_DIR)/aqe_shift.sdc" \
  HANDOFF_MORE_INPUTS="$(addprefix $(REV4_LAYOUT_RESULTS)/6_final.,odb def gds v sdc)" \
  HANDOFF_HEADER="generated by 'make $(REV4_TARGETS)-handoff' from the routed layout of release $(REV4_RELEASE), copied to $(REV4_VIEWS)/ by 'make $(REV4_TARGETS)-views'; do not edit"
rev4-handoff: $(REV4_LAYOUT_STAMP)
	$(MAKE) $(REV4_AS_FINAL) $(REV4_HANDOFF_ARGS) handoff

rev4-views: $(REV4_LAYOUT_STAMP)
	$(MAKE) $(REV4_AS_FINAL) $(REV4_HANDOFF_ARGS) views

# The LEF of release 4.0 has a size of its own, but the chip's wiring keeps
# release 3.1's ports, edges and order
rev4-lef-ports: $(REV4_LAYOUT_STAMP)
	$(PYTHON) scripts/lef_pin_order.py --reference views/lp/aqe.lef --lef $(REV4_HANDOFF_DIR)/aqe.lef

# Each SRAM behind its own gate, on the release 4.0 sign-off run
rev4-sram-clocks:
	$(MAKE) --no-print-directory lp-sram-clocks SRAM_CLOCKS_DEF=$(REV4_LAYOUT_RESULTS)/6_final.def \
	  SRAM_CLOCKS_SPEF_DIR=build/signoff/$(REV4_CONFIG)/parasitics SRAM_CLOCKS_OUT=$(REV4_DIR)/checks/sram_clocks.txt

# Power by group on the release 4.0 sign-off run
rev4-power-table:
	$(MAKE) --no-print-directory lp-power-table POWER_TABLE_CONFIG=$(REV4_CONFIG)

# The project's own checks on the release 4.0 layout: release 3.1's, with
# the LEF held to release 3.1's ports and order, the outline, the power
# table, the gate assertion's failing runs and the SRAM gates
REV4_CHECKS_DIR := $(REV4_DIR)/checks
REV4_CHECKS := xcheck scan-check xcheck-netlist vt-check slice-check floorplan-check clock-report \
  spare-report rev4-scan-rule rev4-hold-cells rev4-route-margin handoff rev4-lef-ports rev4-outline rev4-clock-levels \
  rev4-power-table lp-gate-check rev4-sram-clocks
REV4_CHECK_ARGS = $(REV4_AS_FINAL) $(REV4_HANDOFF_ARGS) \
  XCHECK_DESIGN=$(LP_DESIGN) XCHECK_WORK=$(REV4_CHECKS_DIR)/xcheck \
  SCAN_SHIFT_WORK=$(REV4_CHECKS_DIR)/scan_shift SCAN_SHIFT_ARGS="--rule $(REV2_SCAN_RULE)" \
  XCHECK_NETLIST=$(REV4_LAYOUT_RESULTS)/6_final.v XCHECK_NETLIST_WORK=$(REV4_CHECKS_DIR)/xcheck_netlist \
  VT_ARGS="--spares '$(REV2_SPARES)'" \
  SLICE_DEF=$(REV4_LAYOUT_RESULTS)/6_final.def SLICE_REPORT=$(REV4_CHECKS_DIR)/slice_report.txt \
  FLOORPLAN_CHECK_DEF=$(REV4_LAYOUT_RESULTS)/6_final.def FLOORPLAN_CHECK_PLAN=$(REV4_LAYOUT_DIR)/floorplan.tcl \
  CLOCK_SPEF_DIR=build/signoff/$(REV4_CONFIG)/parasitics CLOCK_REPORT_OUT=$(REV4_CHECKS_DIR)/clock_report.txt \
  CLOCK_REPORT_PENDING= \
  SPARE_DEF=$(REV4_LAYOUT_RESULTS)/6_final.def SPARE_REPORT=$(REV4_CHECKS_DIR)/spare_report.txt
rev4-checks: $(LP_DIR)/source $(REV4_LAYOUT_STAMP)
	@mkdir -p $(REV4_CHECKS_DIR)
	@failed=""; for check in $(REV4_CHECKS); do \
	  echo "rev4-checks: $$check"; \
	  $(MAKE) $(REV4_CHECK_ARGS) $$check || { echo "rev4-checks: $$check FAILED"; failed="$$failed $$check"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "rev4-checks: FAIL,$$failed"; exit 1; fi; \
	echo "rev4-checks: $(if $(findstring n,$(firstword -$(MAKEFLAGS))),dry run of,PASS,) $(words $(REV4_CHECKS)) checks"

# Release 3.1 likewise, since its layout stays signed off beside release 4.0
lp-layout-unchanged: $(LP_LAYOUT_STAMP)
	$(PYTHON) scripts/layout_digest.py --def $(LP_LAYOUT_RESULTS)/6_final.def --gds $(LP_LAYOUT_RESULTS)/6_final.gds \
	  --digests signoff/$(LP_CONFIG).layout.digests

# Releases 3.2 and 4.1: releases 3.1 and 4.0 with the pixel ports' frame
# rules and pace mended by the patches of eco/lp2/, each laid out again by
# its own release's flow. Every lp2- and rev41- target is the lp- or rev4-
# target of the same name on the folders, configuration and views below.
LP2_PATCHES := eco/lp2/rtl.patch eco/lp2/pace.patch eco/lp2/tb.patch
LP2_MAKE = $(MAKE) --no-print-directory LP_DIR=build/lp2 LP_DESIGN=eco/lp2/design.json \
  LP_PATCHES="$(LP_PATCHES) $(LP2_PATCHES)" LP_RELEASE=3.2 LP_CONFIG=aqe_lp2 \
  LP_VIEWS=views/lp2 LP_TARGETS=lp2 LP_FLOW=$(CURDIR)/build/lp2/flow LP_NETLIST=$(CURDIR)/build/lp2/synth/aqe.v \
  LP_PICTURE=$(CURDIR)/doc/images/lp2_routed.png LP_BENCH_COLUMNS="2 1" \
  LP_FLOW_CONFIG=$(CURDIR)/flow/lp2/config.mk LP_MORE_ROUTE_INPUTS=$(CURDIR)/flow/rev4/post_detail_route.tcl
REV41_FLOW ?= $(CURDIR)/build/rev41/flow
REV41_MAKE = $(LP2_MAKE) REV4_DIR=build/rev41 REV4_RELEASE=4.1 REV4_CONFIG=aqe_rev41 REV4_VIEWS=views/rev41 \
  REV4_TARGETS=rev41 REV4_FLOW=$(REV41_FLOW) REV4_NETLIST=$(CURDIR)/build/rev41/synth/aqe.v \
  REV4_PICTURE=$(CURDIR)/doc/images/rev41_routed.png REV4_FLOW_CONFIG=$(CURDIR)/flow/rev41/config.mk \
  REV4_MORE_ROUTE_INPUTS=$(CURDIR)/flow/rev41/post_detail_route.tcl
lp2-%: FORCE
	+$(LP2_MAKE) lp-$*

rev41-%: FORCE
	+$(REV41_MAKE) rev4-$*

# Release 3.2's tests of the frame rules and the ports' pace on release
# 3.1's RTL, where each must fail: a lost or flagless first beat on a wrong
# word, a stray or doubled tuser on a word out of any frame, and the pace at
# C = 2 and C = 1 on a port that takes beats too fast. The pace runs must
# also fail on release 3.2's RTL without eco/lp2/pace.patch, where a beat
# that waited once keeps its port's later beats waiting.
LP2_BEFORE_DIR := build/lp2/before
LP2_BEFORE_FAULTS := src_first_lost flt_first_lost src_first_without_tuser flt_first_without_tuser \
  src_tuser_289 flt_tuser_300 src_tuser_last flt_tuser_last src_tuser_first_stripe flt_tuser_first_stripe \
  src_tuser_twice flt_tuser_twice src_tuser_stripe_start
LP2_BEFORE_EXPECT = $(if $(findstring first,$(1)),expected,with no frame pending)
LP2_BEFORE_ARGS = RTL_FILES="$(addprefix $(1)/,$(RTL_FILES))" \
  BENCH_FILES="$(addprefix $(1)/,$(BENCH_FILES))" BENCH_LIST=$(1)/sim/bench.f \
  CORE_PERIOD_NS=$(LP_PERIOD_NS)
LP2_UNPATCHED_DIR := build/lp2/before-pace
LP2_UNPATCHED_EXPECT := cycles, over
.PHONY: lp2-before-check
lp2-before-check: $(LP_DIR)/source
	+$(LP2_MAKE) lp-source
	rm -rf $(LP2_BEFORE_DIR) && mkdir -p $(LP2_BEFORE_DIR) && cp -r $(LP_DIR)/rtl build/lp2/tb $(LP2_BEFORE_DIR)/
	rm -rf $(LP2_UNPATCHED_DIR) && mkdir -p $(LP2_UNPATCHED_DIR) && cp -r build/lp2/rtl build/lp2/tb $(LP2_UNPATCHED_DIR)/
	patch -d $(LP2_UNPATCHED_DIR) -R -p1 --no-backup-if-mismatch --quiet < eco/lp2/pace.patch
	@failed=""; \
	$(foreach fault,$(LP2_BEFORE_FAULTS),echo "lp2-before-check: +fault=$(fault) on release 3.1's RTL"; \
	  $(MAKE) --no-print-directory bench-expect-fail $(call LP2_BEFORE_ARGS,$(LP2_BEFORE_DIR)) \
	    BENCH_ARGS="+test=errors +fault=$(fault)" BENCH_EXPECT="$(call LP2_BEFORE_EXPECT,$(fault))" \
	    || failed="$$failed $(fault)";) \
	$(foreach columns,2 1,echo "lp2-before-check: +test=pace at C = $(columns) on release 3.1's RTL"; \
	  $(MAKE) --no-print-directory bench-expect-fail $(call LP2_BEFORE_ARGS,$(LP2_BEFORE_DIR)) BENCH_ARGS=+test=pace \
	    BENCH_PARAMETERS=C=$(columns) BENCH_EXPECT="cycles after its last one" || failed="$$failed pace_c$(columns)";) \
	$(foreach columns,2 1,echo "lp2-before-check: +test=pace at C = $(columns) without eco/lp2/pace.patch"; \
	  $(MAKE) --no-print-directory bench-expect-fail $(call LP2_BEFORE_ARGS,$(LP2_UNPATCHED_DIR)) BENCH_ARGS=+test=pace \
	    BENCH_PARAMETERS=C=$(columns) BENCH_EXPECT="$(LP2_UNPATCHED_EXPECT)" || failed="$$failed unpatched_pace_c$(columns)";) \
	if [ -n "$$failed" ]; then echo "lp2-before-check: FAIL, passed where it must fail:$$failed"; exit 1; fi; \
	echo "lp2-before-check: PASS, $(words $(LP2_BEFORE_FAULTS)) frame faults and 2 pace runs fail on release 3.1," \
	  "and 2 pace runs without eco/lp2/pace.patch"

# Release 3.0 likewise, since its layout stays signed off beside release 3.1
.PHONY: rev3-layout-unchanged
rev3-layout-unchanged: $(REV3_LAYOUT_STAMP)
	$(PYTHON) scripts/layout_digest.py --def $(REV3_LAYOUT_RESULTS)/6_final.def --gds $(REV3_LAYOUT_RESULTS)/6_final.gds \
	  --digests signoff/aqe_rev3.layout.digests

# Tests of the model and of the project's own check scripts
.PHONY: test-scripts flow-ci early-placed slack-check slice-check scan-check vt-check own-checks ci
test-scripts:
	$(PYTHON) -m pytest -q model tests/checks

# The layout flow as far as CI takes it
flow-ci: route

# Constraints and taps of the placed layout
early-placed: place
	signoff run signoff/aqe.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff-early

# Any negative slack of the routed layout fails
slack-check: route
	$(MAKE) --no-print-directory slack-report SLACK_STAGE=5_route
	$(PYTHON) scripts/slack_check.py $(FLOW_BUILD)/slack_5_route.txt --pending /dev/null

# Slice registers within one row of their sites after detailed placement
SLICE_DEF ?= $(FLOW_RESULTS)/3_place.def
SLICE_REPORT ?= $(FLOW_BUILD)/slice_report.txt
slice-check: place
	$(PYTHON) scripts/slice_report.py --sites $(FLOW_RESULTS)/slice_sites.txt --def $(SLICE_DEF) \
	  --out $(SLICE_REPORT)

# Spare cells of the release 2.0 layout: each cluster's mix and wiring, the
# reach from every functional cell and the clock leaves near each cluster.
# SPARE_PATCH names the spares that a metal-only change uses.
SPARE_DEF ?= build/rev2/flow/results/asap7/aqe/base/6_final.def
SPARE_REPORT ?= build/rev2/checks/spare_report.txt
SPARE_PATCH ?=
.PHONY: spare-report
spare-report:
	$(PYTHON) scripts/spare_report.py --def $(SPARE_DEF) $(addprefix --lef ,$(FLOW_LEFS)) --out $(SPARE_REPORT) \
	  $(if $(SPARE_PATCH),--patch $(SPARE_PATCH))

# Scan shift through every chain of the final netlist
SCAN_SHIFT_WORK ?= build/checks/scan_shift
SCAN_SHIFT_ARGS ?=
scan-check: final
	$(PYTHON) scripts/scan_shift/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt \
	  --work $(SCAN_SHIFT_WORK) $(SCAN_SHIFT_ARGS)

# SLVT share of the final layout's cells
VT_ARGS ?=
vt-check: final
	$(PYTHON) scripts/vt_share.py $(FINAL_NETLIST) $(VT_ARGS)

# Skew, insertion and clock-pin slew of the final layout, on the parasitics
# that sign-off extracted
CLOCK_SPEF_DIR ?= build/signoff/aqe/parasitics
CLOCK_REPORT_OUT ?= build/checks/clock_report.txt
# Pending list whose 'clock-report:slew:PIN' rows the report reads; release 2.0 only
CLOCK_REPORT_PENDING ?=
.PHONY: clock-report
clock-report:
	CLOCK_REPORT_SETUP=flow/clock_report_setup.tcl CLOCK_REPORT_DEF=$(FLOW_RESULTS)/6_final.def \
	  CLOCK_REPORT_SDC=$(FUNC_SDC) CLOCK_REPORT_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	  CLOCK_REPORT_FILE=$(CLOCK_REPORT_OUT) CLOCK_REPORT_PENDING=$(CLOCK_REPORT_PENDING) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl

# Hold buffers of a layout by mode and corner, unit, path kind and flow
# step, with the buffers taken out of a copy and the rest timed on placement
# parasitics (runs/hold-1.rst)
HOLD_CTS_DB ?= build/flow/results/asap7/aqe/base/4_1_cts.odb
HOLD_GRT_DB ?= build/flow/results/asap7/aqe/base/5_1_grt.odb
HOLD_FINAL_DEF ?= build/eco1/flow/results/asap7/aqe/base/6_final.def
HOLD_SPEF_DIR ?= build/signoff/aqe_eco1/parasitics
HOLD_OUT ?= build/checks/hold
HOLD_MARGIN ?= 10
HOLD_CHANGED ?= u_readout.off_steps*/D
HOLD_ENV = FLOW_HOME=$(FLOW_HOME) HOLD_FLOW_DIR=flow
.PHONY: hold-breakdown hold-loss
hold-breakdown:
	@mkdir -p $(HOLD_OUT)/breakdown
	$(HOLD_ENV) HOLD_CORNERS=slow HOLD_LAYOUT=$(HOLD_CTS_DB) HOLD_MODE=list HOLD_BUFFERS=$(HOLD_OUT)/breakdown/earlier.tsv \
	  $(LAYOUT_RUN) scripts/hold_breakdown.tcl > $(HOLD_OUT)/breakdown/earlier.log 2>&1 || { tail -5 $(HOLD_OUT)/breakdown/earlier.log; exit 1; }
	@for mode in func shift; do \
	  echo "hold-breakdown: $(HOLD_GRT_DB) unrepaired, $$mode"; \
	  $(HOLD_ENV) HOLD_CORNERS="slow fast" HOLD_LAYOUT=$(HOLD_GRT_DB) HOLD_MODE=$$mode HOLD_SDC=constraints/aqe_$$mode.sdc \
	    HOLD_BUFFERS=$(HOLD_OUT)/breakdown/$$mode.tsv $(LAYOUT_RUN) scripts/hold_breakdown.tcl \
	    > $(HOLD_OUT)/breakdown/$$mode.log 2>&1 || { tail -5 $(HOLD_OUT)/breakdown/$$mode.log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_breakdown.py --func $(HOLD_OUT)/breakdown/func.tsv --shift $(HOLD_OUT)/breakdown/shift.tsv \
	  --earlier $(HOLD_OUT)/breakdown/earlier.tsv --margin $(HOLD_MARGIN) \
	  --out $(HOLD_OUT)/breakdown.txt --classes $(HOLD_OUT)/buffers.tsv

# Hold slack at every endpoint after repair (placement parasitics after the
# tree, global-route estimates after global route) against the routed slack
# on sign-off's parasitics, one session per corner as sign-off times them.
# The routed side runs in the layout tool as well, because OpenROAD with the
# kit's own libraries drops the gated clocks in shift mode (the clock gate's
# arc has a condition on SE) and then times only 1,465 of 14,712 endpoints.
hold-loss:
	@mkdir -p $(HOLD_OUT)/slacks
	@for mode in func shift; do \
	  for stage in cts:$(HOLD_CTS_DB):placement grt:$(HOLD_GRT_DB):global_route; do \
	    IFS=: read -r name layout parasitics <<< "$$stage"; \
	    echo "hold-loss: $$layout, $$mode, $$parasitics"; \
	    $(HOLD_ENV) HOLD_CORNERS="slow fast" HOLD_LAYOUT=$$layout HOLD_SDC=constraints/aqe_$$mode.sdc HOLD_PARASITICS=$$parasitics \
	      HOLD_SLACKS=$(HOLD_OUT)/slacks/$${name}_$$mode.tsv $(LAYOUT_RUN) scripts/hold_loss.tcl \
	      > $(HOLD_OUT)/slacks/$${name}_$$mode.log 2>&1 || { tail -5 $(HOLD_OUT)/slacks/$${name}_$$mode.log; exit 1; }; \
	  done; \
	  for corner in slow:SS fast:FF; do \
	    IFS=: read -r name tag <<< "$$corner"; \
	    echo "hold-loss: $(HOLD_FINAL_DEF), $$mode, $(HOLD_SPEF_DIR)/$$tag.spef"; \
	    $(HOLD_ENV) HOLD_CORNERS=$$name HOLD_LAYOUT=$(HOLD_FINAL_DEF) HOLD_SDC=constraints/aqe_$$mode.sdc HOLD_PARASITICS=spef \
	      HOLD_SPEF=$(HOLD_SPEF_DIR)/$$tag.spef HOLD_SLACKS=$(HOLD_OUT)/slacks/routed_$${mode}_$$tag.tsv \
	      $(LAYOUT_RUN) scripts/hold_loss.tcl \
	      > $(HOLD_OUT)/slacks/routed_$${mode}_$$tag.log 2>&1 || { tail -5 $(HOLD_OUT)/slacks/routed_$${mode}_$$tag.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/hold_loss.py --dir $(HOLD_OUT)/slacks --stages cts grt --changed $(foreach pattern,$(HOLD_CHANGED),'$(pattern)') \
	  --out $(HOLD_OUT)/loss.txt

# The project's own checks on the final layout
own-checks: scan-check vt-check slice-check floorplan-check xcheck

# CI in two lanes side by side, the releases up to 2.1 and releases 3.0 to
# 4.1, so that at most two flows run at once, each at its own thread count.
# Each lane's output is shown whole when it ends.
.PHONY: ci-lane-earlier ci-lane-rev3
ci:
	$(MAKE) -j2 -Otarget --no-print-directory ci-lane-earlier ci-lane-rev3

ci-lane-earlier ci-lane-rev3: ci-lane-%:
	$(PYTHON) scripts/ci_steps.py --lane $*
