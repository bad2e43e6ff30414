# The flow times the functional budgets with scan_en left free, so that
# shift paths get hold repair along with the functional ones.
if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) constraints
}
set stripe_mode func
source $::env(CONSTRAINTS_DIR)/pixel_stripe.sdc
