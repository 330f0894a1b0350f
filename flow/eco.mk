# Release 1.1 ECO on the routed release 1.0 layout

ECO1_FLOW ?= $(FLOW_PROJECT)/build/eco1/flow
ECO1_RESULTS = $(ECO1_FLOW)/results/asap7/aqe/base
ECO1_LOGS = $(ECO1_FLOW)/logs/asap7/aqe/base
ECO1_REPORTS = $(ECO1_FLOW)/reports/asap7/aqe/base
ECO1_NETLIST ?= $(FLOW_PROJECT)/build/eco1/synth/aqe.v
ECO1_START = $(FLOW_PROJECT)/build/synth/aqe.v
ECO1_SETTINGS = WORK_HOME=$(ECO1_FLOW) SYNTH_NETLIST_FILES=$(ECO1_NETLIST) SDC_FILE=$(FLOW_SDC) \
  NUM_CORES=6 DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_VARS)
ECO1_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk $(ECO1_SETTINGS)

ECO1_COMPARE_INPUTS = $(ECO1_START) $(ECO1_NETLIST) $(FLOW_PROJECT)/tools/tools.mk
ECO1_CONE_INPUTS = $(ECO1_FLOW)/stamps/compare $(FLOW_PROJECT)/scripts/eco_cone.py
ECO1_PATCH_INPUTS = $(ECO1_FLOW)/stamps/cone $(FLOW_BUILD)/stamps/final $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_patch.tcl
ECO1_ROUTE_INPUTS = $(ECO1_FLOW)/stamps/patch $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_route.tcl
ECO1_FINAL_INPUTS = $(ECO1_FLOW)/stamps/route $(FLOW_COMMON) $(FLOW_SCRIPTS)/pre_final.tcl

.PHONY: eco1-compare eco1-cone eco1-patch eco1-route eco1-final eco1-slack-check

$(ECO1_FLOW)/stamps/%.digest: FORCE
	$(call flow-digest,$(ECO1_$(shell echo $* | tr a-z A-Z)_INPUTS))
$(ECO1_FLOW)/stamps/compare.digest: synth eco1-synth
$(ECO1_FLOW)/stamps/cone.digest: $(ECO1_FLOW)/stamps/compare
$(ECO1_FLOW)/stamps/patch.digest: $(ECO1_FLOW)/stamps/cone $(FLOW_BUILD)/stamps/final
$(ECO1_FLOW)/stamps/route.digest: $(ECO1_FLOW)/stamps/patch
$(ECO1_FLOW)/stamps/final.digest: $(ECO1_FLOW)/stamps/route

# Registers whose next state differs between the two synthesized netlists
eco1-compare: $(ECO1_FLOW)/stamps/compare
$(ECO1_FLOW)/stamps/compare: $(ECO1_FLOW)/stamps/compare.digest
	@echo "eco1: comparing the synthesized netlists of release 1.0 and release 1.1"
	$(call run_netlist_compare,$(ECO1_START),$(ECO1_NETLIST),$(ECO1_FLOW)/compare)
	cp $< $@

# Their fan-in cones in the new netlist, as a patch for the layout
eco1-cone: $(ECO1_FLOW)/stamps/cone
$(ECO1_FLOW)/stamps/cone: $(ECO1_FLOW)/stamps/cone.digest $(ECO1_FLOW)/stamps/compare
	python3 $(FLOW_PROJECT)/scripts/eco_cone.py --netlist $(ECO1_NETLIST) --compare $(ECO1_FLOW)/compare/report.json \
	  $(addprefix --lef ,$(wordlist 2,99,$(FLOW_LEFS))) \
	  --out-tcl $(ECO1_FLOW)/eco_patch_cells.tcl --out-report $(ECO1_FLOW)/eco_cone.txt
	cp $< $@

# The cones into the routed 1.0 layout, dead gates out, new cells placed
# and globally routed
eco1-patch: $(ECO1_FLOW)/stamps/patch
$(ECO1_FLOW)/stamps/patch: $(ECO1_FLOW)/stamps/patch.digest $(ECO1_FLOW)/stamps/cone $(FLOW_BUILD)/stamps/final
	@echo "eco1: patching the routed release 1.0 layout"
	@mkdir -p $(ECO1_RESULTS)
	cp $(FLOW_BUILD)/floorplan.mk $(FLOW_BUILD)/floorplan.tcl $(ECO1_FLOW)/
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco_1_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco_1_start.sdc
	ECO_PATCH_TCL=$(ECO1_FLOW)/eco_patch_cells.tcl $(ECO1_FLOW_MAKE) --always-make run \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_patch.tcl RUN_LOG_NAME_STEM=eco_patch
	@grep "^eco:" $(ECO1_LOGS)/eco_patch.log
	python3 $(FLOW_PROJECT)/scripts/route_overflow.py $(ECO1_LOGS)/eco_patch.log --pending /dev/null
	python3 $(FLOW_PROJECT)/scripts/eco_frozen.py --removed $(ECO1_RESULTS)/eco_removed.txt \
	  --register 'u_readout.off_steps*' --out $(FLOW_PROJECT)/signoff/aqe_eco1.frozen.toml --check
	cp $< $@

# Detailed route of the changed nets, then fill
eco1-route: $(ECO1_FLOW)/stamps/route
$(ECO1_FLOW)/stamps/route: $(ECO1_FLOW)/stamps/route.digest $(ECO1_FLOW)/stamps/patch
	@echo "eco1: detailed route"
	$(ECO1_FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	python3 $(FLOW_PROJECT)/scripts/route_drc.py $(ECO1_REPORTS)/eco_route_drc.rpt --pending $(FLOW_PROJECT)/tb/pending
	cp $< $@

# Final reports, extraction and GDS by the frozen flow's last stage
eco1-final: $(ECO1_FLOW)/stamps/final
$(ECO1_FLOW)/stamps/final: $(ECO1_FLOW)/stamps/final.digest $(ECO1_FLOW)/stamps/route
	@echo "eco1: final reports and GDS"
	$(ECO1_FLOW_MAKE) do-finish
	$(ECO1_FLOW_MAKE) do-gds
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/slice_sites.txt $(ECO1_RESULTS)/
	cp $< $@

# Any negative slack of the routed ECO fails
eco1-slack-check: eco1-route
	@rm -f $(ECO1_FLOW)/slack_eco_5_droute.txt
	SLACK_STAGE=eco_5_droute SLACK_SUMMARY=$(ECO1_FLOW)/slack_eco_5_droute.txt \
	  $(ECO1_FLOW_MAKE) --always-make run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_slack.tcl RUN_LOG_NAME_STEM=slack_eco_5_droute
	$(PYTHON) $(FLOW_PROJECT)/scripts/slack_check.py $(ECO1_FLOW)/slack_eco_5_droute.txt --pending /dev/null

# The ECO's new cells in the routed layout, for the run record
ECO1_PICTURE ?= $(FLOW_PROJECT)/doc/images/eco1_cells.png
.PHONY: eco1-picture
eco1-picture: $(ECO1_FLOW)/stamps/final $(FLOW_SCRIPTS)/eco_picture.tcl
	@mkdir -p $(dir $(ECO1_PICTURE))
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(ECO1_RESULTS)/6_final.def PICTURE_CELLS='eco1_*' \
	  PICTURE_PNG=$(ECO1_FLOW)/eco_cells_full.png PICTURE_DRAW=$(ECO1_FLOW)/eco_cells.draw PICTURE_WIDTH=1400 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/eco_picture.tcl
	convert $(ECO1_FLOW)/eco_cells_full.png -fill 'rgba(255,40,40,0.75)' -stroke yellow \
	  -draw "$$(tr '\n' ' ' < $(ECO1_FLOW)/eco_cells.draw)" -resize 700x -colors 64 $(ECO1_PICTURE)
	@ls -l $(ECO1_PICTURE)
