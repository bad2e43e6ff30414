# The flow times the functional budgets with scan_en and scan_mode left free,
# so that shift paths get hold repair along with the functional ones.
if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) constraints
}
set top_mode flow
source $::env(CONSTRAINTS_DIR)/trig_top.sdc

# CLOCK SLEW
# Sign-off holds every clock pin to 150 ps at the typical corner, which the
# flow does not load. The kit's cells are about 1.6 times slower at the slow
# corner, so the tree and its repairs keep clock pins within 0.24 ns there.
set_max_transition 0.24 -clock_path [all_clocks]
