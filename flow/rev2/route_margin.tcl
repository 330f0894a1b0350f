# Global route with less capacity

# Route the placed layout again with every routing layer's capacity cut by
# a further margin beyond the flow's own adjustment. The result is only
# reported; the build goes on from the flow's route.
read_db $::env(ROUTE_MARGIN_DB)
set adjustment [expr {$::env(ROUTE_ADJUSTMENT) + $::env(ROUTE_MARGIN)}]
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "route_margin: capacity of $layers reduced by [format %.2f $adjustment] in all"
set_global_routing_layer_adjustment $layers $adjustment
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers

# Route as the flow does, and log the command for the overflow check
pin_access
set arguments [list -congestion_report_file $::env(ROUTE_MARGIN_REPORT) \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose]
puts "global_route $arguments"
global_route {*}$arguments
