if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) constraints
}
set stripe_mode func

# Functional operation: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

source $::env(CONSTRAINTS_DIR)/pixel_stripe.sdc
