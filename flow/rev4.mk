# Release 4.0 layout: release 3.1's flow and sources on a smaller L, with
# the settings of flow/rev4/
include $(FLOW_PROJECT)/tools/rev4_tools.mk

REV4_FLOW ?= $(FLOW_PROJECT)/build/rev4/flow
REV4_RESULTS = $(REV4_FLOW)/results/asap7/aqe/base
REV4_LOGS = $(REV4_FLOW)/logs/asap7/aqe/base
REV4_REPORTS = $(REV4_FLOW)/reports/asap7/aqe/base
REV4_NETLIST ?= $(FLOW_PROJECT)/build/rev4/synth/aqe.v
REV4_SDC ?= $(FLOW_PROJECT)/constraints/aqe_rev3_func.sdc
REV4_SCRIPTS = $(FLOW_SCRIPTS)/rev4
REV4_FLOW_CONFIG ?= $(REV4_SCRIPTS)/config.mk
REV4_MORE_ROUTE_INPUTS ?=
REV4_POWER_TOML = $(REV4_FLOW)/aqe.power.toml
REV4_THREADS = 6
REV4_SETTINGS = WORK_HOME=$(REV4_FLOW) SYNTH_NETLIST_FILES=$(REV4_NETLIST) SDC_FILE=$(REV4_SDC) \
  NUM_CORES=$(REV4_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_VARS) $(REV4_TOOL_VARS)
REV4_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REV4_FLOW_CONFIG) $(REV4_SETTINGS)

# Every hook that the release 4.0 settings name, from the release 1.0 to
# 4.0 folders, enters each stage's digest
REV4_REV3_SCRIPTS = $(FLOW_SCRIPTS)/rev3
REV4_LP_SCRIPTS = $(FLOW_SCRIPTS)/lp
REV4_COMMON = $(FLOW_COMMON) $(FLOW_SCRIPTS)/rev2/config.mk $(REV4_REV3_SCRIPTS)/config.mk $(REV4_LP_SCRIPTS)/config.mk \
  $(REV4_SCRIPTS)/config.mk $(filter-out $(REV4_SCRIPTS)/config.mk,$(REV4_FLOW_CONFIG)) $(wildcard $(REV4_SCRIPTS)/set_rc.tcl) \
  $(FLOW_PROJECT)/tools/rev2_tools.mk $(FLOW_PROJECT)/tools/rev3_tools.mk $(FLOW_PROJECT)/tools/lp_tools.mk \
  $(FLOW_PROJECT)/tools/rev4_tools.mk
REV4_FLOORPLAN_INPUTS = $(REV4_NETLIST) $(REV4_SDC) $(REV4_COMMON) $(REV4_FLOW)/floorplan.tcl $(REV4_FLOW)/floorplan.mk \
  $(addprefix $(FLOW_SCRIPTS)/,post_floorplan.tcl pins.tcl macro_place.tcl tapcell.tcl scan_swap.tcl) \
  $(addprefix $(FLOW_SCRIPTS)/rev2/,spare_place.tcl corner_keepout.tcl) \
  $(addprefix $(REV4_REV3_SCRIPTS)/,pdn.tcl post_pdn.tcl pin_keepout.tcl slice_place.tcl)
REV4_PLACE_INPUTS = $(REV4_FLOW)/stamps/floorplan $(REV4_COMMON) $(FLOW_SCRIPTS)/report_place.tcl \
  $(addprefix $(FLOW_SCRIPTS)/rev2/,post_global_place.tcl scan_stitch.tcl)
REV4_CTS_INPUTS = $(REV4_FLOW)/stamps/place $(REV4_COMMON) $(CTS_BALANCE_TCL) \
  $(FLOW_SCRIPTS)/slvt_budget.tcl $(FLOW_SCRIPTS)/rev2/scan_order.tcl \
  $(addprefix $(REV4_LP_SCRIPTS)/,pre_cts.tcl post_cts.tcl cts_sram_clocks.tcl)
REV4_ROUTE_INPUTS = $(REV4_FLOW)/stamps/cts $(REV4_COMMON) $(REV4_REV3_SCRIPTS)/post_global_route.tcl \
  $(REV4_SCRIPTS)/post_detail_route.tcl $(REV4_MORE_ROUTE_INPUTS)
REV4_FINAL_INPUTS = $(REV4_FLOW)/stamps/route $(REV4_COMMON) $(FLOW_SCRIPTS)/pre_final.tcl

# Stage digests, as for release 1.0
define rev4-digest
	+@mkdir -p $(dir $@)
	+@{ echo '$(subst $(FLOW_PROJECT),<project>,$(subst $(REV4_FLOW),<build>,$(REV4_SETTINGS)))'; \
	  for file in $(1); do echo "$$file" | sed -e 's|^$(REV4_FLOW)|<build>|' -e 's|^$(FLOW_PROJECT)|<project>|'; cat "$$file"; done; } \
	  | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "rev4: inputs of $(notdir $@) changed"; fi
endef

.PHONY: rev4-floorplan rev4-place rev4-cts rev4-groute rev4-route rev4-final

$(REV4_FLOW)/stamps/%.digest: FORCE
	$(call rev4-digest,$(REV4_$(shell echo $* | tr a-z A-Z)_INPUTS))
$(REV4_FLOW)/stamps/floorplan.digest: $(REV4_FLOW)/floorplan.tcl
$(REV4_FLOW)/stamps/place.digest: $(REV4_FLOW)/stamps/floorplan
$(REV4_FLOW)/stamps/cts.digest: $(REV4_FLOW)/stamps/place
$(REV4_FLOW)/stamps/route.digest: $(REV4_FLOW)/stamps/cts
$(REV4_FLOW)/stamps/final.digest: $(REV4_FLOW)/stamps/route

# The L of release 4.0: the notch of the lookahead block's 118.26 um at the
# northeast, the west leg's width and the south leg's height (doc/floorplan.rst,
# Release 4.0). The bumps keep their places relative to the notch's inner
# corner, which stood at 118.26 um in releases 1.0 to 3.1, and the source
# points must come out equal to the committed sign-off sources.
REV4_LEGS ?= 113.4 104.76
REV4_NOTCH = 118.26
# The floorplan check's utilization over the L core: from 3 points under
# the first trial's placed 73.3% to 9 over it, as releases 1.0 to 3.1 hold
# 60% to 72% about their starting 63%. The L core lost 4,198 um2 while the
# cells and SRAMs stayed, so 3.1's range cannot hold.
REV4_UTILIZATION_RULE ?= 0.70 0.82
REV4_POWER_SOURCES ?= $(FLOW_PROJECT)/signoff/aqe_rev4.power.toml
REV4_FLOORPLAN_ARGS = --legs $(REV4_LEGS) --notch $(REV4_NOTCH) --bump-corner 118.26 118.26 \
  --utilization-rule $(REV4_UTILIZATION_RULE)
$(REV4_FLOW)/floorplan.args: FORCE
	@mkdir -p $(dir $@)
	@echo '$(REV4_FLOORPLAN_ARGS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
$(REV4_FLOW)/floorplan.tcl $(REV4_FLOW)/floorplan.mk &: $(REV4_NETLIST) $(FLOW_SCRIPTS)/floorplan.py $(REV4_FLOW)/floorplan.args
	@mkdir -p $(REV4_FLOW)
	python3 $(FLOW_SCRIPTS)/floorplan.py --netlist $(REV4_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  $(REV4_FLOORPLAN_ARGS) --out-tcl $(REV4_FLOW)/floorplan.tcl --out-mk $(REV4_FLOW)/floorplan.mk \
	  --power-toml $(REV4_POWER_TOML) --pads $(REV4_FLOW)/pads.txt
	cmp $(REV4_POWER_TOML) $(REV4_POWER_SOURCES)

# Source points of release 4.0, written into signoff/ from the floorplan
.PHONY: rev4-power-sources
rev4-power-sources: $(REV4_NETLIST)
	@mkdir -p $(REV4_FLOW)
	python3 $(FLOW_SCRIPTS)/floorplan.py --netlist $(REV4_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  $(REV4_FLOORPLAN_ARGS) --out-tcl $(REV4_FLOW)/sources.tcl --out-mk $(REV4_FLOW)/sources.mk \
	  --power-toml $(REV4_POWER_SOURCES) --pads $(REV4_FLOW)/pads.txt

rev4-floorplan: $(REV4_FLOW)/stamps/floorplan
$(REV4_FLOW)/stamps/floorplan: $(REV4_FLOW)/stamps/floorplan.digest
	@echo "rev4: floorplan"
	@mkdir -p $(REV4_RESULTS)
	cmp -s $(REV4_NETLIST) $(REV4_RESULTS)/1_2_yosys.v || cp $(REV4_NETLIST) $(REV4_RESULTS)/1_2_yosys.v
	cmp -s $(REV4_SDC) $(REV4_RESULTS)/1_2_yosys.sdc || cp $(REV4_SDC) $(REV4_RESULTS)/1_2_yosys.sdc
	$(REV4_FLOW_MAKE) do-1_synth do-floorplan
	cp $< $@

rev4-place: $(REV4_FLOW)/stamps/place
$(REV4_FLOW)/stamps/place: $(REV4_FLOW)/stamps/place.digest $(REV4_FLOW)/stamps/floorplan
	@echo "rev4: placement"
	$(REV4_FLOW_MAKE) do-place
	$(REV4_FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_report
	@sed -n '1,40p' $(REV4_REPORTS)/3_place_timing.rpt
	cp $< $@

rev4-cts: $(REV4_FLOW)/stamps/cts
$(REV4_FLOW)/stamps/cts: $(REV4_FLOW)/stamps/cts.digest $(REV4_FLOW)/stamps/place
	@echo "rev4: clock tree"
	$(REV4_FLOW_MAKE) do-cts
	cp $< $@

# Global route alone, for trials judged before detailed routing
rev4-groute: $(REV4_FLOW)/stamps/cts
	@echo "rev4: global route"
	$(REV4_FLOW_MAKE) do-5_1_grt
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(REV4_LOGS)/5_1_grt.log --pending /dev/null

# The flow's own route must have no overflow beyond its release's clause of
# the pending list, and release 4.0 has none
rev4-route: $(REV4_FLOW)/stamps/route
$(REV4_FLOW)/stamps/route: $(REV4_FLOW)/stamps/route.digest $(REV4_FLOW)/stamps/cts
	@echo "rev4: routing"
	rm -f $(REV4_REPORTS)/congestion*.rpt
	$(REV4_FLOW_MAKE) do-route
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(REV4_LOGS)/5_1_grt.log --pending $(FLOW_PROJECT)/tb/pending \
	  --release $(REV4_RELEASE) --check $(REV4_TARGETS)-route
	cp $< $@

rev4-final: $(REV4_FLOW)/stamps/final
$(REV4_FLOW)/stamps/final: $(REV4_FLOW)/stamps/final.digest $(REV4_FLOW)/stamps/route
	@echo "rev4: final reports and GDS"
	$(REV4_FLOW_MAKE) do-finish
	$(REV4_FLOW_MAKE) do-gds
	cp $< $@

# Route margin: global route of the routed placement again with every
# layer's capacity 5 points lower than the flow's 0.25. Not used by the build.
# Trials judged at global route give REV4_MARGIN_AFTER=<build>/stamps/cts,
# after rev4-groute.
REV4_ROUTE_MARGIN_DIR = $(REV4_FLOW)/route_margin
REV4_MARGIN_AFTER ?= $(REV4_FLOW)/stamps/route
.PHONY: rev4-route-margin
rev4-route-margin: $(REV4_MARGIN_AFTER)
	@rm -rf $(REV4_ROUTE_MARGIN_DIR) && mkdir -p $(REV4_ROUTE_MARGIN_DIR)
	@echo "rev4: global route with every layer's capacity 5 points lower"
	ROUTE_ADJUSTMENT=0.25 ROUTE_MARGIN=0.05 ROUTE_MARGIN_REPORT=$(REV4_ROUTE_MARGIN_DIR)/congestion.rpt \
	  $(REV4_FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/rev2/route_margin.tcl RUN_LOG_NAME_STEM=route_margin \
	  > $(REV4_ROUTE_MARGIN_DIR)/make.log 2>&1 || { tail -20 $(REV4_ROUTE_MARGIN_DIR)/make.log; exit 1; }
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(REV4_LOGS)/route_margin.log --pending $(FLOW_PROJECT)/tb/pending \
	  --release $(REV4_RELEASE) --check $(REV4_TARGETS)-route-margin

# Picture of the routed release 4.0 layout, for the README
REV4_PICTURE ?= $(FLOW_PROJECT)/doc/images/rev4_routed.png
.PHONY: rev4-picture
rev4-picture: $(REV4_FLOW)/stamps/final $(FLOW_SCRIPTS)/picture.tcl
	@mkdir -p $(dir $(REV4_PICTURE))
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(REV4_RESULTS)/6_final.def PICTURE_PNG=$(REV4_FLOW)/routed_full.png \
	  PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl
	convert $(REV4_FLOW)/routed_full.png -resize 600x600 -colors 64 $(REV4_PICTURE)
	@ls -l $(REV4_PICTURE)
