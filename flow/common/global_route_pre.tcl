source [file join [file dirname [info script]] tie_padding.tcl]

# LAYER ADJUSTMENTS
# Set here rather than in the platform's routing script, so that the placer
# does not read them. Without a list the platform's 0.2 stands.
if {![info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  set ::env(GRT_LAYER_ADJUSTMENTS) {}
}
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK NET RULES
# The incremental router stopped with GRT-0183 (heap underflow) on a clock
# net that carried the tree's non-default rule, so the rules are removed.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
