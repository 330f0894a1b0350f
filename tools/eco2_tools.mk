# Layout tool options of the release 2.1 metal-only change
ifndef ECO2_TOOLS_MK
ECO2_TOOLS_MK := 1

# The listed nets are routed with every cell fixed, so the detailed router
# may mend an antenna fault with metal alone, never with a diode
ECO2_ROUTE_TOOL_ARGS ?= -bridge_antennas

endif
