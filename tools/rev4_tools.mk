# Layout tool options of the release 4.0 flow
ifndef REV4_TOOLS_MK
REV4_TOOLS_MK := 1
include $(FLOW_PROJECT)/tools/lp_tools.mk

# Release 3.1's options
REV4_HOLD_REPAIR_ARGS ?= $(LP_HOLD_REPAIR_ARGS)
REV4_CTS_TOOL_ARGS ?= $(LP_CTS_TOOL_ARGS)

REV4_TOOL_VARS = HOLD_REPAIR_ARGS="$(REV4_HOLD_REPAIR_ARGS)" CTS_TOOL_ARGS="$(REV4_CTS_TOOL_ARGS)"

endif
