source [file join [file dirname [info script]] tie_padding.tcl]

# LAYER ADJUSTMENTS
# Set here rather than in the platform's routing script, so that the placer
# does not read them.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
