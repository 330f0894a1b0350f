# Layout tool for the flow
ifndef FLOW_TOOLS_MK
FLOW_TOOLS_MK := 1

# The tree builder's own options and its balance after the SRAM clocks,
# which the clock tree settings in flow/config.mk take in. Without
# -max_skew it spends skew on timing.
CTS_TOOL_ARGS ?= -max_skew 15
CTS_BALANCE_TCL ?= $(FLOW_PROJECT)/tools/laypnr/cts_balance.tcl

FLOW_TOOL_VARS = OPENROAD_EXE=$(shell command -v $(or $(LAYOUT_EXE),laypnr)) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
  CTS_BALANCE_TCL=$(CTS_BALANCE_TCL)

endif
