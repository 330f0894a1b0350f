# Layout tool for the flow
ifndef FLOW_TOOLS_MK
FLOW_TOOLS_MK := 1

FLOW_TOOL_VARS = OPENROAD_EXE=$(shell command -v $(or $(LAYOUT_EXE),laypnr))

endif
