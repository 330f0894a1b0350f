# Layout stages
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_PROJECT)/tools/flow_tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/aqe/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/aqe/base
FLOW_NETLIST ?= $(FLOW_PROJECT)/build/synth/aqe.v
FLOW_SDC ?= $(FLOW_PROJECT)/constraints/aqe_func.sdc
FLOW_POWER_TOML ?= $(FLOW_PROJECT)/signoff/aqe.power.toml
FLOW_PICTURE ?= $(FLOW_PROJECT)/doc/images/placed.png
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a fakeram7_2048x39 fakeram_256x128 fakeram7_64x28,$(FLOW_PLATFORM)/lef/$(lef).lef)

# The side that 63% starting utilization gave at the RTL freeze; empty
# derives it from the netlist again
FLOORPLAN_SIDE ?= 236.52

# DFFHQx4 has no scan twin. SLVT cells are barred too: only the repair
# after the clock tree spends them, within the leakage budget. The platform
# sets DONT_USE_CELLS with '=', so only make's command line reaches the flow.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
FLOW_SETTINGS = WORK_HOME=$(FLOW_BUILD) SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  NUM_CORES=6 DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_VARS)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk $(FLOW_SETTINGS)

FLOW_SCRIPTS = $(FLOW_PROJECT)/flow
FLOW_COMMON = $(FLOW_SCRIPTS)/config.mk $(FLOW_PROJECT)/tools/flow_tools.mk \
  $(FLOW_SCRIPTS)/set_rc.tcl
FLOORPLAN_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_COMMON) $(FLOW_BUILD)/floorplan.tcl \
  $(addprefix $(FLOW_SCRIPTS)/,post_floorplan.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl post_pdn.tcl) \
  $(wildcard $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/slice_place.tcl)
PLACE_INPUTS = $(FLOW_BUILD)/stamps/floorplan $(FLOW_COMMON) \
  $(addprefix $(FLOW_SCRIPTS)/,post_global_place.tcl report_place.tcl) \
  $(wildcard $(FLOW_SCRIPTS)/scan_stitch.tcl)
CTS_INPUTS = $(FLOW_BUILD)/stamps/place $(FLOW_COMMON) $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/slvt_budget.tcl \
  $(FLOW_SCRIPTS)/pre_cts.tcl $(FLOW_SCRIPTS)/cts_sram_clocks.tcl $(CTS_BALANCE_TCL)
ROUTE_INPUTS = $(FLOW_BUILD)/stamps/cts $(FLOW_COMMON)
FINAL_INPUTS = $(FLOW_BUILD)/stamps/route $(FLOW_COMMON) $(FLOW_SCRIPTS)/pre_final.tcl

# Rewrite a stage's digest only when the content of its inputs changes,
# so that make's timestamps follow content. Each digest is taken after the
# stage before it has run, since that stage's stamp is one of its inputs.
# Paths enter it relative to the checkout and the build folder, so that a
# copy of the build in another checkout keeps its stages. The lines run
# under make -n too, which then lists only the stages that would run.
digest_paths = $(subst $(FLOW_PROJECT),<project>,$(subst $(FLOW_BUILD),<build>,$(1)))
define flow-digest
	+@mkdir -p $(dir $@)
	+@{ echo '$(call digest_paths,$(FLOW_SETTINGS)) $(FLOORPLAN_SIDE)'; \
	  for file in $(1); do echo "$$file" | sed -e 's|^$(FLOW_BUILD)|<build>|' -e 's|^$(FLOW_PROJECT)|<project>|'; cat "$$file"; done; } \
	  | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $@) changed"; fi
endef

.PHONY: floorplan place cts route final picture floorplan-check flow-clean FORCE
FORCE:

$(FLOW_BUILD)/stamps/%.digest: FORCE
	$(call flow-digest,$($(shell echo $* | tr a-z A-Z)_INPUTS))
$(FLOW_BUILD)/stamps/floorplan.digest: $(FLOW_BUILD)/floorplan.tcl
$(FLOW_BUILD)/stamps/place.digest: $(FLOW_BUILD)/stamps/floorplan
$(FLOW_BUILD)/stamps/cts.digest: $(FLOW_BUILD)/stamps/place
$(FLOW_BUILD)/stamps/route.digest: $(FLOW_BUILD)/stamps/cts
$(FLOW_BUILD)/stamps/final.digest: $(FLOW_BUILD)/stamps/route

# Outline and SRAM sites from the netlist's cell area
$(FLOW_BUILD)/floorplan.tcl $(FLOW_BUILD)/floorplan.mk $(FLOW_POWER_TOML) &: \
    $(FLOW_NETLIST) $(FLOW_SCRIPTS)/floorplan.py
	@echo "flow: sizing the floorplan from $(FLOW_NETLIST)"
	python3 $(FLOW_SCRIPTS)/floorplan.py --netlist $(FLOW_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  $(if $(FLOORPLAN_SIDE),--side $(FLOORPLAN_SIDE)) \
	  --out-tcl $(FLOW_BUILD)/floorplan.tcl --out-mk $(FLOW_BUILD)/floorplan.mk \
	  --power-toml $(FLOW_POWER_TOML)

# Floorplan: netlist import, outline, pins, SRAMs, taps, grid
floorplan: $(FLOW_BUILD)/stamps/floorplan
$(FLOW_BUILD)/stamps/floorplan: $(FLOW_BUILD)/stamps/floorplan.digest
	@echo "flow: floorplan"
	@mkdir -p $(FLOW_RESULTS)
	cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc || cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	cp $< $@

# Placement, then timing at the slow corner and a DEF for the checks
place: $(FLOW_BUILD)/stamps/place
$(FLOW_BUILD)/stamps/place: $(FLOW_BUILD)/stamps/place.digest $(FLOW_BUILD)/stamps/floorplan
	@echo "flow: placement"
	$(FLOW_MAKE) do-place
	$(FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_report
	@sed -n '1,40p' $(FLOW_REPORTS)/3_place_timing.rpt
	cp $< $@

cts: $(FLOW_BUILD)/stamps/cts
$(FLOW_BUILD)/stamps/cts: $(FLOW_BUILD)/stamps/cts.digest $(FLOW_BUILD)/stamps/place
	@echo "flow: clock tree"
	$(FLOW_MAKE) do-cts
	cp $< $@

route: $(FLOW_BUILD)/stamps/route
$(FLOW_BUILD)/stamps/route: $(FLOW_BUILD)/stamps/route.digest $(FLOW_BUILD)/stamps/cts
	@echo "flow: routing"
	$(FLOW_MAKE) do-route
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(FLOW_BUILD)/logs/asap7/aqe/base/5_1_grt.log \
	  --pending /dev/null
	cp $< $@

final: $(FLOW_BUILD)/stamps/final
$(FLOW_BUILD)/stamps/final: $(FLOW_BUILD)/stamps/final.digest $(FLOW_BUILD)/stamps/route
	@echo "flow: final reports and GDS"
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) $(FLOW_RESULTS)/6_final.gds
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_BUILD)/aqe_final.def
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/aqe_final.gds
	cp $< $@

# Floorplan targets held against the placed design
FLOORPLAN_CHECK_DEF ?= $(FLOW_RESULTS)/3_place.def
FLOORPLAN_CHECK_PLAN ?= $(FLOW_BUILD)/floorplan.tcl
floorplan-check: $(FLOW_BUILD)/stamps/place
	python3 $(FLOW_SCRIPTS)/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) \
	  --floorplan $(FLOORPLAN_CHECK_PLAN) --config $(FLOW_SCRIPTS)/config.mk \
	  --power-toml $(FLOW_POWER_TOML) $(addprefix --lef ,$(FLOW_LEFS))

# Picture of the placed design. Cells under a pixel are not drawn, so the
# layout is drawn large and scaled down.
picture: $(FLOW_PICTURE)
$(FLOW_PICTURE): $(FLOW_BUILD)/stamps/place $(FLOW_SCRIPTS)/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_PNG=$(FLOW_BUILD)/placed_full.png \
	  PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl
	convert $(FLOW_BUILD)/placed_full.png -resize 700x700 -colors 64 $@
	@ls -l $@

flow-clean:
	rm -rf $(FLOW_BUILD)

# Slack of the latest stage, for the CI check
SLACK_STAGE ?= 5_route
SLACK_SUMMARY = $(FLOW_BUILD)/slack_$(SLACK_STAGE).txt
.PHONY: slack-report
slack-report:
	@rm -f $(SLACK_SUMMARY)
	SLACK_STAGE=$(SLACK_STAGE) SLACK_SUMMARY=$(SLACK_SUMMARY) \
	  $(FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_slack.tcl RUN_LOG_NAME_STEM=slack_$(SLACK_STAGE)

# Picture of the routed design, for the README
FLOW_ROUTED_PICTURE ?= $(FLOW_PROJECT)/doc/images/routed.png
.PHONY: picture-routed
picture-routed: $(FLOW_BUILD)/stamps/final $(FLOW_SCRIPTS)/picture.tcl
	@mkdir -p $(dir $(FLOW_ROUTED_PICTURE))
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(FLOW_BUILD)/routed_full.png \
	  PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl
	convert $(FLOW_BUILD)/routed_full.png -resize 600x600 -colors 64 $(FLOW_ROUTED_PICTURE)
	@ls -l $(FLOW_ROUTED_PICTURE)

# Hand-off views, rebuilt when the final layout or a script of theirs
# changes
HANDOFF_DIR ?= $(FLOW_PROJECT)/build/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,aqe.lef aqe_ss.lib aqe_tt.lib aqe_ff.lib)
HANDOFF_SPEFS = $(addprefix $(HANDOFF_DIR)/,aqe_ss.spef aqe_tt.spef aqe_ff.spef)
HANDOFF_SDCS = $(addprefix $(HANDOFF_DIR)/,aqe_func.sdc aqe_shift.sdc)
HANDOFF_MORE_INPUTS ?=
HANDOFF_INPUTS = $(FLOW_BUILD)/stamps/final $(FLOW_COMMON) $(FLOW_POWER_TOML) \
  $(addprefix $(FLOW_SCRIPTS)/,flow.mk extract.tcl abstract_lef.py) $(HANDOFF_MORE_INPUTS)
HANDOFF_HEADER = generated by 'make handoff' from the routed layout, copied to views/ by 'make views'; do not edit

$(HANDOFF_DIR)/inputs.digest: FORCE $(FLOW_BUILD)/stamps/final
	$(call flow-digest,$(HANDOFF_INPUTS))

# Parasitics with the platform's extraction rules. They hold one process
# corner, so the three corners share one extraction.
$(HANDOFF_SPEFS) &: $(HANDOFF_DIR)/inputs.digest
	@echo "handoff: extraction"
	EXTRACT_LEFS="$(FLOW_LEFS)" EXTRACT_DEF=$(FLOW_RESULTS)/6_final.def EXTRACT_SPEF=$(HANDOFF_DIR)/extracted.spef \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 1 -exit $(FLOW_SCRIPTS)/extract.tcl \
	  > $(HANDOFF_DIR)/extract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/extract.log; exit 1; }
	sed -e 's/^\*DATE .*/*DATE ""/' $(HANDOFF_DIR)/extracted.spef > $(HANDOFF_DIR)/aqe_ss.spef
	cp $(HANDOFF_DIR)/aqe_ss.spef $(HANDOFF_DIR)/aqe_tt.spef
	cp $(HANDOFF_DIR)/aqe_ss.spef $(HANDOFF_DIR)/aqe_ff.spef
	rm $(HANDOFF_DIR)/extracted.spef

# Timing views, each corner in a session of its own: with several corners
# loaded, the fast view takes the slow corner's clock-to-output. The
# constraints lose set_driving_cell, which would count the port's driver
# into every arc. The typical corner reads the platform's TT cells and the
# SRAMs' views. The tool's own first line is replaced by the header.
HANDOFF_ABSTRACT = $(FLOW_MAKE) ABSTRACT_SOURCE=6_abstract TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS)'
$(addprefix $(HANDOFF_DIR)/,aqe_ss.lib aqe_tt.lib aqe_ff.lib) &: $(HANDOFF_DIR)/aqe_ss.spef
	@echo "handoff: timing views"
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_abstract.odb
	cp $(HANDOFF_DIR)/aqe_ss.spef $(FLOW_RESULTS)/6_abstract.spef
	grep -v '^set_driving_cell' $(FLOW_RESULTS)/6_final.sdc > $(FLOW_RESULTS)/6_abstract.sdc
	@set -e; for corner in slow:ss typ:tt fast:ff; do \
	  name=$${corner%%:*}; tag=$${corner##*:}; \
	  echo "handoff: $$tag view"; \
	  rm -f $(FLOW_RESULTS)/aqe_$$name.lib; \
	  $(HANDOFF_ABSTRACT) CORNERS=$$name do-generate_abstract > $(HANDOFF_DIR)/abstract_$$tag.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/abstract_$$tag.log; exit 1; }; \
	  { echo "/* aqe at $$(echo $$tag | tr a-z A-Z), $(HANDOFF_HEADER) */"; \
	    sed -e '1{/generated-by/d}' $(FLOW_RESULTS)/aqe_$$name.lib; } > $(HANDOFF_DIR)/aqe_$$tag.lib; \
	done

# Abstract of the L, drawn from the DEF
$(HANDOFF_DIR)/aqe.lef: $(HANDOFF_DIR)/inputs.digest
	python3 $(FLOW_SCRIPTS)/abstract_lef.py --def $(FLOW_RESULTS)/6_final.def \
	  --tech-lef $(firstword $(FLOW_LEFS)) --power-toml $(FLOW_POWER_TOML) \
	  --header "aqe abstract from flow/abstract_lef.py, $(HANDOFF_HEADER)" --out $@

$(HANDOFF_DIR)/aqe.gds: $(HANDOFF_DIR)/inputs.digest
	cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF_DIR)/aqe.v: $(HANDOFF_DIR)/inputs.digest
	cp $(FLOW_RESULTS)/6_final.v $@

$(HANDOFF_SDCS): $(HANDOFF_DIR)/%: $(FLOW_PROJECT)/constraints/%
	@mkdir -p $(@D)
	cp $< $@

# Every view's pins against the netlist's ports
.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/aqe.gds $(HANDOFF_DIR)/aqe.v
	python3 $(FLOW_PROJECT)/scripts/view_ports.py --netlist $(HANDOFF_DIR)/aqe.v \
	  --lef $(HANDOFF_DIR)/aqe.lef $(addprefix --liberty ,$(filter %.lib,$(HANDOFF_VIEWS)))
	@ls -l $(HANDOFF_DIR)

# The committed copies of the LEF and Liberty
HANDOFF_COMMITTED = $(FLOW_PROJECT)/views
.PHONY: views
views: handoff
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_VIEWS) $(HANDOFF_COMMITTED)/

# The abstract drawn beside the routed layout, for the integration notes
HANDOFF_PICTURE ?= $(FLOW_PROJECT)/doc/images/abstract.png
.PHONY: picture-abstract
picture-abstract: $(HANDOFF_DIR)/aqe.lef $(FLOW_ROUTED_PICTURE)
	python3 $(FLOW_SCRIPTS)/abstract_picture.py --lef $< --size 600 --out $(HANDOFF_DIR)/abstract.png
	convert $(FLOW_ROUTED_PICTURE) $(HANDOFF_DIR)/abstract.png -bordercolor black -border 8 +append \
	  -colors 64 $(HANDOFF_PICTURE)
	@ls -l $(HANDOFF_PICTURE)
