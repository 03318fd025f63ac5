# Global route of the placed design, to judge congestion before the tree

source flow/load.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_OUT)
