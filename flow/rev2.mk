# Release 2.0 layout: a new base with spare cells, from the release 1.1 netlist
include $(FLOW_PROJECT)/tools/rev2_tools.mk

REV2_FLOW ?= $(FLOW_PROJECT)/build/rev2/flow
REV2_RESULTS = $(REV2_FLOW)/results/asap7/aqe/base
REV2_LOGS = $(REV2_FLOW)/logs/asap7/aqe/base
REV2_REPORTS = $(REV2_FLOW)/reports/asap7/aqe/base
REV2_NETLIST ?= $(FLOW_PROJECT)/build/eco1/synth/aqe.v
REV2_SCRIPTS = $(FLOW_SCRIPTS)/rev2
REV2_POWER_TOML = $(REV2_FLOW)/aqe.power.toml
REV2_SETTINGS = WORK_HOME=$(REV2_FLOW) SYNTH_NETLIST_FILES=$(REV2_NETLIST) SDC_FILE=$(FLOW_SDC) \
  NUM_CORES=6 DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_VARS) $(REV2_TOOL_VARS)
REV2_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REV2_SCRIPTS)/config.mk $(REV2_SETTINGS)

REV2_COMMON = $(FLOW_COMMON) $(REV2_SCRIPTS)/config.mk $(FLOW_PROJECT)/tools/rev2_tools.mk
REV2_FLOORPLAN_INPUTS = $(REV2_NETLIST) $(FLOW_SDC) $(REV2_COMMON) $(REV2_FLOW)/floorplan.tcl \
  $(addprefix $(FLOW_SCRIPTS)/,post_floorplan.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl scan_swap.tcl slice_place.tcl) \
  $(addprefix $(REV2_SCRIPTS)/,post_pdn.tcl spare_place.tcl corner_keepout.tcl)
REV2_PLACE_INPUTS = $(REV2_FLOW)/stamps/floorplan $(REV2_COMMON) $(FLOW_SCRIPTS)/report_place.tcl \
  $(addprefix $(REV2_SCRIPTS)/,post_global_place.tcl scan_stitch.tcl)
REV2_CTS_INPUTS = $(REV2_FLOW)/stamps/place $(REV2_COMMON) $(CTS_BALANCE_TCL) \
  $(addprefix $(FLOW_SCRIPTS)/,pre_cts.tcl slvt_budget.tcl) \
  $(addprefix $(REV2_SCRIPTS)/,post_cts.tcl cts_sram_clocks.tcl scan_order.tcl)
REV2_ROUTE_INPUTS = $(REV2_FLOW)/stamps/cts $(REV2_COMMON) $(REV2_SCRIPTS)/post_global_route.tcl
REV2_FINAL_INPUTS = $(REV2_FLOW)/stamps/route $(REV2_COMMON) $(FLOW_SCRIPTS)/pre_final.tcl

# Stage digests, as for release 1.0
define rev2-digest
	+@mkdir -p $(dir $@)
	+@{ echo '$(subst $(FLOW_PROJECT),<project>,$(subst $(REV2_FLOW),<build>,$(REV2_SETTINGS)))'; \
	  for file in $(1); do echo "$$file" | sed -e 's|^$(REV2_FLOW)|<build>|' -e 's|^$(FLOW_PROJECT)|<project>|'; cat "$$file"; done; } \
	  | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "rev2: inputs of $(notdir $@) changed"; fi
endef

.PHONY: rev2-floorplan rev2-place rev2-cts rev2-route rev2-final

$(REV2_FLOW)/stamps/%.digest: FORCE
	$(call rev2-digest,$(REV2_$(shell echo $* | tr a-z A-Z)_INPUTS))
$(REV2_FLOW)/stamps/floorplan.digest: $(REV2_FLOW)/floorplan.tcl
$(REV2_FLOW)/stamps/place.digest: $(REV2_FLOW)/stamps/floorplan
$(REV2_FLOW)/stamps/cts.digest: $(REV2_FLOW)/stamps/place
$(REV2_FLOW)/stamps/route.digest: $(REV2_FLOW)/stamps/cts
$(REV2_FLOW)/stamps/final.digest: $(REV2_FLOW)/stamps/route

# Outline, SRAM sites and bumps as in release 1.0. The bumps must come out
# equal to the committed sign-off sources, which both releases share.
$(REV2_FLOW)/floorplan.tcl $(REV2_FLOW)/floorplan.mk &: $(REV2_NETLIST) $(FLOW_SCRIPTS)/floorplan.py
	@mkdir -p $(REV2_FLOW)
	python3 $(FLOW_SCRIPTS)/floorplan.py --netlist $(REV2_NETLIST) $(addprefix --lef ,$(FLOW_LEFS)) \
	  --side $(FLOORPLAN_SIDE) --out-tcl $(REV2_FLOW)/floorplan.tcl --out-mk $(REV2_FLOW)/floorplan.mk \
	  --power-toml $(REV2_POWER_TOML)
	cmp $(REV2_POWER_TOML) $(FLOW_POWER_TOML)

rev2-floorplan: $(REV2_FLOW)/stamps/floorplan
$(REV2_FLOW)/stamps/floorplan: $(REV2_FLOW)/stamps/floorplan.digest
	@echo "rev2: floorplan"
	@mkdir -p $(REV2_RESULTS)
	cmp -s $(REV2_NETLIST) $(REV2_RESULTS)/1_2_yosys.v || cp $(REV2_NETLIST) $(REV2_RESULTS)/1_2_yosys.v
	cmp -s $(FLOW_SDC) $(REV2_RESULTS)/1_2_yosys.sdc || cp $(FLOW_SDC) $(REV2_RESULTS)/1_2_yosys.sdc
	$(REV2_FLOW_MAKE) do-1_synth do-floorplan
	cp $< $@

rev2-place: $(REV2_FLOW)/stamps/place
$(REV2_FLOW)/stamps/place: $(REV2_FLOW)/stamps/place.digest $(REV2_FLOW)/stamps/floorplan
	@echo "rev2: placement"
	$(REV2_FLOW_MAKE) do-place
	$(REV2_FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_report
	@sed -n '1,40p' $(REV2_REPORTS)/3_place_timing.rpt
	cp $< $@

rev2-cts: $(REV2_FLOW)/stamps/cts
$(REV2_FLOW)/stamps/cts: $(REV2_FLOW)/stamps/cts.digest $(REV2_FLOW)/stamps/place
	@echo "rev2: clock tree"
	$(REV2_FLOW_MAKE) do-cts
	cp $< $@

rev2-route: $(REV2_FLOW)/stamps/route
$(REV2_FLOW)/stamps/route: $(REV2_FLOW)/stamps/route.digest $(REV2_FLOW)/stamps/cts
	@echo "rev2: routing"
	rm -f $(REV2_REPORTS)/congestion*.rpt
	$(REV2_FLOW_MAKE) do-route
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(REV2_LOGS)/5_1_grt.log --pending /dev/null
	cp $< $@

rev2-final: $(REV2_FLOW)/stamps/final
$(REV2_FLOW)/stamps/final: $(REV2_FLOW)/stamps/final.digest $(REV2_FLOW)/stamps/route
	@echo "rev2: final reports and GDS"
	$(REV2_FLOW_MAKE) do-finish
	$(REV2_FLOW_MAKE) $(REV2_RESULTS)/6_final.gds
	cp $< $@

# Route margin: global route of the routed placement again with every
# layer's capacity 5 points lower than the flow's 0.25. Not used by the build.
REV2_ROUTE_MARGIN_DIR = $(REV2_FLOW)/route_margin
.PHONY: rev2-route-margin
rev2-route-margin: $(REV2_FLOW)/stamps/route
	@rm -rf $(REV2_ROUTE_MARGIN_DIR) && mkdir -p $(REV2_ROUTE_MARGIN_DIR)
	@echo "rev2: global route with every layer's capacity 5 points lower"
	ROUTE_ADJUSTMENT=0.25 ROUTE_MARGIN=0.05 ROUTE_MARGIN_REPORT=$(REV2_ROUTE_MARGIN_DIR)/congestion.rpt \
	  $(REV2_FLOW_MAKE) --always-make run RUN_SCRIPT=$(REV2_SCRIPTS)/route_margin.tcl RUN_LOG_NAME_STEM=route_margin \
	  > $(REV2_ROUTE_MARGIN_DIR)/make.log 2>&1 || { tail -20 $(REV2_ROUTE_MARGIN_DIR)/make.log; exit 1; }
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(REV2_LOGS)/route_margin.log --pending /dev/null

# Spare clusters drawn over the routed release 2.0 layout
REV2_SPARE_PICTURE ?= $(FLOW_PROJECT)/doc/images/rev2_spares.png
.PHONY: rev2-picture
rev2-picture: $(REV2_FLOW)/stamps/final $(FLOW_SCRIPTS)/eco_picture.tcl
	@mkdir -p $(dir $(REV2_SPARE_PICTURE))
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(REV2_RESULTS)/6_final.def PICTURE_CELLS='spare_*' \
	  PICTURE_PNG=$(REV2_FLOW)/spares_full.png PICTURE_DRAW=$(REV2_FLOW)/spares.draw PICTURE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/eco_picture.tcl
	convert $(REV2_FLOW)/spares_full.png -fill 'rgba(255,40,40,0.85)' -stroke yellow \
	  -draw "$$(tr '\n' ' ' < $(REV2_FLOW)/spares.draw)" -resize 600x -colors 64 $(REV2_SPARE_PICTURE)
	@ls -l $(REV2_SPARE_PICTURE)
