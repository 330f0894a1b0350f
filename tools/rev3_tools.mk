# Layout tool options of the release 3.0 flow
ifndef REV3_TOOLS_MK
REV3_TOOLS_MK := 1
include $(FLOW_PROJECT)/tools/rev2_tools.mk

# Release 2.0's options: hold repair pads only the ends that miss the margin
REV3_HOLD_REPAIR_ARGS ?= $(REV2_HOLD_REPAIR_ARGS)

# The tree builder's options: release 1.0's skew limit
REV3_CTS_TOOL_ARGS ?= $(CTS_TOOL_ARGS)

REV3_TOOL_VARS = HOLD_REPAIR_ARGS="$(REV3_HOLD_REPAIR_ARGS)" CTS_TOOL_ARGS="$(REV3_CTS_TOOL_ARGS)"

endif
