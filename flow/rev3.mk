# Release 3.0 layout: a new base at 666 ps from the release 2.1 sources,
# by the release 2.0 flow with the settings of flow/rev3/config.mk
include $(FLOW_PROJECT)/tools/rev3_tools.mk

REV3_FLOW ?= $(FLOW_PROJECT)/build/rev3/flow
REV3_RESULTS = $(REV3_FLOW)/results/asap7/aqe/base
REV3_LOGS = $(REV3_FLOW)/logs/asap7/aqe/base
REV3_REPORTS = $(REV3_FLOW)/reports/asap7/aqe/base
REV3_NETLIST ?= $(FLOW_PROJECT)/build/rev3/synth/aqe.v
REV3_SDC ?= $(FLOW_PROJECT)/constraints/aqe_rev3_func.sdc
REV3_SCRIPTS = $(FLOW_SCRIPTS)/rev3
REV3_POWER_TOML = $(REV3_FLOW)/aqe.power.toml
REV3_THREADS = 6
REV3_SETTINGS = WORK_HOME=$(REV3_FLOW) SYNTH_NETLIST_FILES=$(REV3_NETLIST) SDC_FILE=$(REV3_SDC) \
  NUM_CORES=$(REV3_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_VARS) $(REV3_TOOL_VARS)
REV3_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REV3_SCRIPTS)/config.mk $(REV3_SETTINGS)

# Every hook that the release 3.0 settings name, from the release 1.0, 2.0
# and 3.0 folders, enters each stage's digest
REV3_COMMON = $(FLOW_COMMON) $(FLOW_SCRIPTS)/rev2/config.mk $(REV3_SCRIPTS)/config.mk \
  $(FLOW_PROJECT)/tools/rev2_tools.mk $(FLOW_PROJECT)/tools/rev3_tools.mk
REV3_FLOORPLAN_INPUTS = $(REV3_NETLIST) $(REV3_SDC) $(REV3_COMMON) $(REV3_FLOW)/floorplan.tcl \
  $(addprefix $(FLOW_SCRIPTS)/,post_floorplan.tcl pins.tcl macro_place.tcl tapcell.tcl scan_swap.tcl) \
  $(addprefix $(FLOW_SCRIPTS)/rev2/,spare_place.tcl corner_keepout.tcl) \
  $(addprefix $(REV3_SCRIPTS)/,pdn.tcl post_pdn.tcl pin_keepout.tcl slice_place.tcl)
REV3_PLACE_INPUTS = $(REV3_FLOW)/stamps/floorplan $(REV3_COMMON) $(FLOW_SCRIPTS)/report_place.tcl \
  $(addprefix $(FLOW_SCRIPTS)/rev2/,post_global_place.tcl scan_stitch.tcl)
REV3_CTS_INPUTS = $(REV3_FLOW)/stamps/place $(REV3_COMMON) $(CTS_BALANCE_TCL) \
  $(addprefix $(FLOW_SCRIPTS)/,pre_cts.tcl slvt_budget.tcl) $(FLOW_SCRIPTS)/rev2/scan_order.tcl \
  $(addprefix $(REV3_SCRIPTS)/,post_cts.tcl cts_sram_clocks.tcl)
REV3_ROUTE_INPUTS = $(REV3_FLOW)/stamps/cts $(REV3_COMMON) $(REV3_SCRIPTS)/post_global_route.tcl
REV3_FINAL_INPUTS = $(REV3_FLOW)/stamps/route $(REV3_COMMON) $(FLOW_SCRIPTS)/pre_final.tcl

# Stage digests, as for release 1.0
define rev3-digest
	+@mkdir -p $(dir $@)
	+@{ echo '$(subst $(FLOW_PROJECT),<project>,$(subst $(REV3_FLOW),<build>,$(REV3_SETTINGS)))'; \
	  for file in $(1); do echo "$$file" | sed -e 's|^$(REV3_FLOW)|<build>|' -e 's|^$(FLOW_PROJECT)|<project>|'; cat "$$file"; done; } \
	  | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "rev3: inputs of $(notdir $@) changed"; fi
endef

.PHONY: rev3-floorplan rev3-place rev3-cts rev3-groute rev3-route rev3-final

$(REV3_FLOW)/stamps/%.digest: FORCE
	$(call rev3-digest,$(REV3_$(shell echo $* | tr a-z A-Z)_INPUTS))
$(REV3_FLOW)/stamps/floorplan.digest: $(REV3_FLOW)/floorplan.tcl
$(REV3_FLOW)/stamps/place.digest: $(REV3_FLOW)/stamps/floorplan
$(REV3_FLOW)/stamps/cts.digest: $(REV3_FLOW)/stamps/place
$(REV3_FLOW)/stamps/route.digest: $(REV3_FLOW)/stamps/cts
$(REV3_FLOW)/stamps/final.digest: $(REV3_FLOW)/stamps/route

# Outline, SRAM sites and bumps as in releases 1.0 and 2.0. The bumps must
# come out equal to the committed sign-off sources, which every release
# shares.
$(REV3_FLOW)/floorplan.tcl $(REV3_FLOW)/floorplan.mk &: $(REV3_NETLIST) $(FLOW_SCRIPTS)/floorplan.py
	@mkdir -p $(REV3_FLOW)
	python3 $(FLOW_SCRIPTS)/floorplan.py --netlist $(REV3_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --side $(FLOORPLAN_SIDE) --out-tcl $(REV3_FLOW)/floorplan.tcl --out-mk $(REV3_FLOW)/floorplan.mk \
	  --power-toml $(REV3_POWER_TOML)
	cmp $(REV3_POWER_TOML) $(FLOW_POWER_TOML)

rev3-floorplan: $(REV3_FLOW)/stamps/floorplan
$(REV3_FLOW)/stamps/floorplan: $(REV3_FLOW)/stamps/floorplan.digest
	@echo "rev3: floorplan"
	@mkdir -p $(REV3_RESULTS)
	cmp -s $(REV3_NETLIST) $(REV3_RESULTS)/1_2_yosys.v || cp $(REV3_NETLIST) $(REV3_RESULTS)/1_2_yosys.v
	cmp -s $(REV3_SDC) $(REV3_RESULTS)/1_2_yosys.sdc || cp $(REV3_SDC) $(REV3_RESULTS)/1_2_yosys.sdc
	$(REV3_FLOW_MAKE) do-1_synth do-floorplan
	cp $< $@

rev3-place: $(REV3_FLOW)/stamps/place
$(REV3_FLOW)/stamps/place: $(REV3_FLOW)/stamps/place.digest $(REV3_FLOW)/stamps/floorplan
	@echo "rev3: placement"
	$(REV3_FLOW_MAKE) do-place
	$(REV3_FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_report
	@sed -n '1,40p' $(REV3_REPORTS)/3_place_timing.rpt
	cp $< $@

rev3-cts: $(REV3_FLOW)/stamps/cts
$(REV3_FLOW)/stamps/cts: $(REV3_FLOW)/stamps/cts.digest $(REV3_FLOW)/stamps/place
	@echo "rev3: clock tree"
	$(REV3_FLOW_MAKE) do-cts
	cp $< $@

# Global route alone, for trials judged before detailed routing
rev3-groute: $(REV3_FLOW)/stamps/cts
	@echo "rev3: global route"
	$(REV3_FLOW_MAKE) do-5_1_grt
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(REV3_LOGS)/5_1_grt.log --pending /dev/null

rev3-route: $(REV3_FLOW)/stamps/route
$(REV3_FLOW)/stamps/route: $(REV3_FLOW)/stamps/route.digest $(REV3_FLOW)/stamps/cts
	@echo "rev3: routing"
	rm -f $(REV3_REPORTS)/congestion*.rpt
	$(REV3_FLOW_MAKE) do-route
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(REV3_LOGS)/5_1_grt.log --pending /dev/null
	cp $< $@

rev3-final: $(REV3_FLOW)/stamps/final
$(REV3_FLOW)/stamps/final: $(REV3_FLOW)/stamps/final.digest $(REV3_FLOW)/stamps/route
	@echo "rev3: final reports and GDS"
	$(REV3_FLOW_MAKE) do-finish
	$(REV3_FLOW_MAKE) do-gds
	cp $< $@

# Route margin: global route of the routed placement again with every
# layer's capacity 5 points lower than the flow's 0.25. Not used by the build.
REV3_ROUTE_MARGIN_DIR = $(REV3_FLOW)/route_margin
.PHONY: rev3-route-margin
rev3-route-margin: $(REV3_FLOW)/stamps/route
	@rm -rf $(REV3_ROUTE_MARGIN_DIR) && mkdir -p $(REV3_ROUTE_MARGIN_DIR)
	@echo "rev3: global route with every layer's capacity 5 points lower"
	ROUTE_ADJUSTMENT=0.25 ROUTE_MARGIN=0.05 ROUTE_MARGIN_REPORT=$(REV3_ROUTE_MARGIN_DIR)/congestion.rpt \
	  $(REV3_FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/rev2/route_margin.tcl RUN_LOG_NAME_STEM=route_margin \
	  > $(REV3_ROUTE_MARGIN_DIR)/make.log 2>&1 || { tail -20 $(REV3_ROUTE_MARGIN_DIR)/make.log; exit 1; }
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(REV3_LOGS)/route_margin.log --pending /dev/null

# Picture of the routed release 3.0 layout, for the README
REV3_PICTURE ?= $(FLOW_PROJECT)/doc/images/rev3_routed.png
.PHONY: rev3-picture
rev3-picture: $(REV3_FLOW)/stamps/final $(FLOW_SCRIPTS)/picture.tcl
	@mkdir -p $(dir $(REV3_PICTURE))
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(REV3_RESULTS)/6_final.def PICTURE_PNG=$(REV3_FLOW)/routed_full.png \
	  PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl
	convert $(REV3_FLOW)/routed_full.png -resize 600x600 -colors 64 $(REV3_PICTURE)
	@ls -l $(REV3_PICTURE)
