source [file join [file dirname [info script]] tie_padding.tcl]

# SETUP REPAIR BEFORE LEGALIZATION
# Placement alone leaves the rate loop's threshold update about 2 ns short at
# the slow corner, mostly in the fan-out of the slot select, so setup is
# repaired here as well as after the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
