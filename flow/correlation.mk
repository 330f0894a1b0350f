# Wire estimate against sign-off's extraction

# Routed layout, its extraction and the layer values under test
RC_LAYOUT_ODB ?= build/lp/flow/results/asap7/aqe/base/5_route.odb
RC_LAYOUT_SDC ?= constraints/aqe_rev3_func.sdc
RC_SPEF_DIR ?= build/signoff/aqe_lp/parasitics
RC_LAYERS ?= flow/rev4/set_rc.tcl
RC_NAME ?= lp_after
RC_DIR ?= build/checks/rc_correlation/$(RC_NAME)
RC_LIMIT ?= 5

# Liberty of corner $(1) (SS or FF), every Vt that the layout draws on.
# The kit's own SEQ files are read. Sign-off times on copies of its own, in
# which the clock gate's conditional arc is mended for its timer, and the
# layout tool's timer gives the same slack at every end with either.
rc_libs = $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# One timing session: run $(1) at corner $(2) on the wires of $(3), with settings $(4)
define rc_session
	@mkdir -p $(@D)
	@echo "rc-correlation: $(1), $(3)"
	@unset RC_SPEF RC_LAYER_FILE RC_NETS RC_ENDS; \
	  FLOW_HOME=$(FLOW_HOME) RC_LIBS="$(call rc_libs,$(2))" RC_ODB=$(RC_LAYOUT_ODB) RC_SDC=$(RC_LAYOUT_SDC) \
	  RC_OUT=$(@D) RC_RUN=$(1) RC_SIDE=$(if $(filter SS,$(2)),max,min) $(4) \
	  $(LAYOUT_RUN) scripts/rc_correlation.tcl > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }
	@grep -h "rc_correlation: $(1) worst" $(@D)/$(1).log
endef

RC_INPUTS = $(RC_LAYOUT_ODB) $(RC_LAYOUT_SDC) scripts/rc_correlation.tcl

# The SS estimate also writes the net classes and lengths that the tables need
$(RC_DIR)/estimate_%.ends.tsv: $(RC_INPUTS) $(sort $(RC_LAYERS) flow/set_rc.tcl)
	$(call rc_session,estimate_$*,$*,$(RC_LAYERS),RC_LAYER_FILE=$(RC_LAYERS) $(if $(filter SS,$*),RC_NETS=1))

$(RC_DIR)/extracted_%.ends.tsv: $(RC_INPUTS) $(RC_SPEF_DIR)/%.spef
	$(call rc_session,extracted_$*,$*,$(RC_SPEF_DIR)/$*.spef,RC_SPEF=$(RC_SPEF_DIR)/$*.spef)

# Tables and verdict, against the worst setup end at SS and hold end at FF
RC_RUNS = estimate_SS extracted_SS estimate_FF extracted_FF
.PHONY: rc-correlation rc-correlation-before
rc-correlation: $(foreach run,$(RC_RUNS),$(RC_DIR)/$(run).ends.tsv) scripts/rc_correlation.py
	@echo "rc-correlation: tables in $(RC_DIR)/report.txt"
	@$(PYTHON) scripts/rc_correlation.py --nets $(RC_DIR)/nets.tsv --lengths $(RC_DIR)/lengths.txt \
	  --estimate $(RC_DIR)/estimate_SS.spef --signoff $(RC_SPEF_DIR)/SS.spef --limit $(RC_LIMIT) \
	  --pins $(foreach run,$(RC_RUNS),$(RC_DIR)/$(run).sram_pins.tsv) \
	  --ends $(foreach run,$(RC_RUNS),$(RC_DIR)/$(run).ends.tsv) > $(RC_DIR)/report.txt 2>&1; \
	  status=$$?; grep -h "^rc_correlation: PASS\|^rc_correlation: FAIL" $(RC_DIR)/report.txt || tail -5 $(RC_DIR)/report.txt; \
	  exit $$status

# The same on release 3.1's own layer values, which fail the limit
rc-correlation-before:
	$(MAKE) --no-print-directory rc-correlation RC_LAYERS=flow/set_rc.tcl RC_NAME=$(patsubst %_after,%,$(RC_NAME))_before
