# global route settings shared by the routing stage and the ECO stage
set adjustments [expr {[info exists ::env(LAYER_ADJUSTMENTS)] ? $::env(LAYER_ADJUSTMENTS) : {M2 0.6 M3 0.45 M4 0.2 M5 0.15 M6 0.15}}]
foreach {layer adjustment} $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_args [expr {[info exists ::env(GROUTE_ARGS)] ? $::env(GROUTE_ARGS) : {-congestion_iterations 50}}]
