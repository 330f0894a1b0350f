# Global route with less capacity

# Route the routed placement again, with its constraints loaded as the
# flow's own global route has them, and every routing layer's capacity cut
# by a further margin beyond the flow's adjustment. The result is only
# reported; the build goes on from the flow's route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set adjustment [expr {$::env(ROUTE_ADJUSTMENT) + $::env(ROUTE_MARGIN)}]
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "route_margin: capacity of $layers reduced by [format %.2f $adjustment] in all"
set_global_routing_layer_adjustment $layers $adjustment
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers

# Route with the flow's settings, and log the command for the overflow check
set_propagated_clock [all_clocks]
pin_access
set arguments [concat [list -congestion_report_file $::env(ROUTE_MARGIN_REPORT)] $::env(GLOBAL_ROUTE_ARGS)]
puts "global_route $arguments"
global_route {*}$arguments
