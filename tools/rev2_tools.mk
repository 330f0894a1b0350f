# Layout tool options of the release 2.0 flow
ifndef REV2_TOOLS_MK
REV2_TOOLS_MK := 1

# Hold repair pads only the ends that miss the margin. By default laypnr's
# repair also keeps slack in hand at ends that already meet it, which cost
# about 1,100 cells at global route on the first release 2.0 layout.
REV2_HOLD_REPAIR_ARGS ?= -hold_missed_only

REV2_TOOL_VARS = HOLD_REPAIR_ARGS="$(REV2_HOLD_REPAIR_ARGS)"

endif
