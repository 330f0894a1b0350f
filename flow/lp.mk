# Release 3.1 layout: release 3.0's flow on the release 3.1 sources, with
# the settings and tree hooks of flow/lp/
include $(FLOW_PROJECT)/tools/lp_tools.mk

LP_FLOW ?= $(FLOW_PROJECT)/build/lp/flow
LP_RESULTS = $(LP_FLOW)/results/asap7/aqe/base
LP_LOGS = $(LP_FLOW)/logs/asap7/aqe/base
LP_REPORTS = $(LP_FLOW)/reports/asap7/aqe/base
LP_NETLIST ?= $(FLOW_PROJECT)/build/lp/synth/aqe.v
LP_SDC ?= $(FLOW_PROJECT)/constraints/aqe_rev3_func.sdc
LP_SCRIPTS = $(FLOW_SCRIPTS)/lp
LP_FLOW_CONFIG ?= $(LP_SCRIPTS)/config.mk
LP_MORE_ROUTE_INPUTS ?=
LP_POWER_TOML = $(LP_FLOW)/aqe.power.toml
LP_THREADS = 6
LP_SETTINGS = WORK_HOME=$(LP_FLOW) SYNTH_NETLIST_FILES=$(LP_NETLIST) SDC_FILE=$(LP_SDC) \
  NUM_CORES=$(LP_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_VARS) $(LP_TOOL_VARS)
LP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LP_FLOW_CONFIG) $(LP_SETTINGS)

# Every hook that the release 3.1 settings name, from the release 1.0, 2.0,
# 3.0 and 3.1 folders, enters each stage's digest
REV3_SCRIPTS_OF_LP = $(FLOW_SCRIPTS)/rev3
LP_COMMON = $(FLOW_COMMON) $(FLOW_SCRIPTS)/rev2/config.mk $(REV3_SCRIPTS_OF_LP)/config.mk $(LP_SCRIPTS)/config.mk \
  $(filter-out $(LP_SCRIPTS)/config.mk,$(LP_FLOW_CONFIG)) \
  $(FLOW_PROJECT)/tools/rev2_tools.mk $(FLOW_PROJECT)/tools/rev3_tools.mk $(FLOW_PROJECT)/tools/lp_tools.mk
LP_FLOORPLAN_INPUTS = $(LP_NETLIST) $(LP_SDC) $(LP_COMMON) $(LP_FLOW)/floorplan.tcl \
  $(addprefix $(FLOW_SCRIPTS)/,post_floorplan.tcl pins.tcl macro_place.tcl tapcell.tcl scan_swap.tcl) \
  $(addprefix $(FLOW_SCRIPTS)/rev2/,spare_place.tcl corner_keepout.tcl) \
  $(addprefix $(REV3_SCRIPTS_OF_LP)/,pdn.tcl post_pdn.tcl pin_keepout.tcl slice_place.tcl)
LP_PLACE_INPUTS = $(LP_FLOW)/stamps/floorplan $(LP_COMMON) $(FLOW_SCRIPTS)/report_place.tcl \
  $(addprefix $(FLOW_SCRIPTS)/rev2/,post_global_place.tcl scan_stitch.tcl)
LP_CTS_INPUTS = $(LP_FLOW)/stamps/place $(LP_COMMON) $(CTS_BALANCE_TCL) \
  $(FLOW_SCRIPTS)/slvt_budget.tcl $(FLOW_SCRIPTS)/rev2/scan_order.tcl \
  $(addprefix $(LP_SCRIPTS)/,pre_cts.tcl post_cts.tcl cts_sram_clocks.tcl)
LP_ROUTE_INPUTS = $(LP_FLOW)/stamps/cts $(LP_COMMON) $(REV3_SCRIPTS_OF_LP)/post_global_route.tcl $(LP_MORE_ROUTE_INPUTS)
LP_FINAL_INPUTS = $(LP_FLOW)/stamps/route $(LP_COMMON) $(FLOW_SCRIPTS)/pre_final.tcl

# Stage digests, as for release 1.0
define lp-digest
	+@mkdir -p $(dir $@)
	+@{ echo '$(subst $(FLOW_PROJECT),<project>,$(subst $(LP_FLOW),<build>,$(LP_SETTINGS)))'; \
	  for file in $(1); do echo "$$file" | sed -e 's|^$(LP_FLOW)|<build>|' -e 's|^$(FLOW_PROJECT)|<project>|'; cat "$$file"; done; } \
	  | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "lp: inputs of $(notdir $@) changed"; fi
endef

.PHONY: lp-floorplan lp-place lp-cts lp-groute lp-route lp-final

$(LP_FLOW)/stamps/%.digest: FORCE
	$(call lp-digest,$(LP_$(shell echo $* | tr a-z A-Z)_INPUTS))
$(LP_FLOW)/stamps/floorplan.digest: $(LP_FLOW)/floorplan.tcl
$(LP_FLOW)/stamps/place.digest: $(LP_FLOW)/stamps/floorplan
$(LP_FLOW)/stamps/cts.digest: $(LP_FLOW)/stamps/place
$(LP_FLOW)/stamps/route.digest: $(LP_FLOW)/stamps/cts
$(LP_FLOW)/stamps/final.digest: $(LP_FLOW)/stamps/route

# Outline, SRAM sites and bumps as in releases 1.0 and 2.0. The bumps must
# come out equal to the committed sign-off sources, which every release
# shares.
$(LP_FLOW)/floorplan.tcl $(LP_FLOW)/floorplan.mk &: $(LP_NETLIST) $(FLOW_SCRIPTS)/floorplan.py
	@mkdir -p $(LP_FLOW)
	python3 $(FLOW_SCRIPTS)/floorplan.py --netlist $(LP_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --side $(FLOORPLAN_SIDE) --out-tcl $(LP_FLOW)/floorplan.tcl --out-mk $(LP_FLOW)/floorplan.mk \
	  --power-toml $(LP_POWER_TOML)
	cmp $(LP_POWER_TOML) $(FLOW_POWER_TOML)

lp-floorplan: $(LP_FLOW)/stamps/floorplan
$(LP_FLOW)/stamps/floorplan: $(LP_FLOW)/stamps/floorplan.digest
	@echo "lp: floorplan"
	@mkdir -p $(LP_RESULTS)
	cmp -s $(LP_NETLIST) $(LP_RESULTS)/1_2_yosys.v || cp $(LP_NETLIST) $(LP_RESULTS)/1_2_yosys.v
	cmp -s $(LP_SDC) $(LP_RESULTS)/1_2_yosys.sdc || cp $(LP_SDC) $(LP_RESULTS)/1_2_yosys.sdc
	$(LP_FLOW_MAKE) do-1_synth do-floorplan
	cp $< $@

lp-place: $(LP_FLOW)/stamps/place
$(LP_FLOW)/stamps/place: $(LP_FLOW)/stamps/place.digest $(LP_FLOW)/stamps/floorplan
	@echo "lp: placement"
	$(LP_FLOW_MAKE) do-place
	$(LP_FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_report
	@sed -n '1,40p' $(LP_REPORTS)/3_place_timing.rpt
	cp $< $@

lp-cts: $(LP_FLOW)/stamps/cts
$(LP_FLOW)/stamps/cts: $(LP_FLOW)/stamps/cts.digest $(LP_FLOW)/stamps/place
	@echo "lp: clock tree"
	$(LP_FLOW_MAKE) do-cts
	cp $< $@

# Global route alone, for trials judged before detailed routing
lp-groute: $(LP_FLOW)/stamps/cts
	@echo "lp: global route"
	$(LP_FLOW_MAKE) do-5_1_grt
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(LP_LOGS)/5_1_grt.log --pending /dev/null

lp-route: $(LP_FLOW)/stamps/route
$(LP_FLOW)/stamps/route: $(LP_FLOW)/stamps/route.digest $(LP_FLOW)/stamps/cts
	@echo "lp: routing"
	rm -f $(LP_REPORTS)/congestion*.rpt
	$(LP_FLOW_MAKE) do-route
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(LP_LOGS)/5_1_grt.log --pending /dev/null
	cp $< $@

lp-final: $(LP_FLOW)/stamps/final
$(LP_FLOW)/stamps/final: $(LP_FLOW)/stamps/final.digest $(LP_FLOW)/stamps/route
	@echo "lp: final reports and GDS"
	$(LP_FLOW_MAKE) do-finish
	$(LP_FLOW_MAKE) do-gds
	cp $< $@

# Route margin: global route of the routed placement again with every
# layer's capacity 5 points lower than the flow's 0.25. Not used by the build.
LP_ROUTE_MARGIN_DIR = $(LP_FLOW)/route_margin
.PHONY: lp-route-margin
lp-route-margin: $(LP_FLOW)/stamps/route
	@rm -rf $(LP_ROUTE_MARGIN_DIR) && mkdir -p $(LP_ROUTE_MARGIN_DIR)
	@echo "lp: global route with every layer's capacity 5 points lower"
	ROUTE_ADJUSTMENT=0.25 ROUTE_MARGIN=0.05 ROUTE_MARGIN_REPORT=$(LP_ROUTE_MARGIN_DIR)/congestion.rpt \
	  $(LP_FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/rev2/route_margin.tcl RUN_LOG_NAME_STEM=route_margin \
	  > $(LP_ROUTE_MARGIN_DIR)/make.log 2>&1 || { tail -20 $(LP_ROUTE_MARGIN_DIR)/make.log; exit 1; }
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(LP_LOGS)/route_margin.log --pending $(FLOW_PROJECT)/tb/pending \
	  --release $(LP_RELEASE) --check $(LP_TARGETS)-route-margin

# Picture of the routed release 3.1 layout, for the README
LP_PICTURE ?= $(FLOW_PROJECT)/doc/images/lp_routed.png
.PHONY: lp-picture
lp-picture: $(LP_FLOW)/stamps/final $(FLOW_SCRIPTS)/picture.tcl
	@mkdir -p $(dir $(LP_PICTURE))
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(LP_RESULTS)/6_final.def PICTURE_PNG=$(LP_FLOW)/routed_full.png \
	  PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl
	convert $(LP_FLOW)/routed_full.png -resize 600x600 -colors 64 $(LP_PICTURE)
	@ls -l $(LP_PICTURE)
