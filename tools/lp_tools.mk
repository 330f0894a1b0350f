# Layout tool options of the release 3.1 flow
ifndef LP_TOOLS_MK
LP_TOOLS_MK := 1
include $(FLOW_PROJECT)/tools/rev3_tools.mk

# Release 3.0's options
LP_HOLD_REPAIR_ARGS ?= $(REV3_HOLD_REPAIR_ARGS)

# The tree builder's options: release 1.0's skew limit
LP_CTS_TOOL_ARGS ?= $(REV3_CTS_TOOL_ARGS)

LP_TOOL_VARS = HOLD_REPAIR_ARGS="$(LP_HOLD_REPAIR_ARGS)" CTS_TOOL_ARGS="$(LP_CTS_TOOL_ARGS)"

endif
