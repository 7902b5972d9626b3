# ------------------------------------------------------------------
# routing_layers.tcl   Signal layers and their global-route margins
# ------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach entry $::env(ROUTING_LAYER_ADJUSTMENT) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
