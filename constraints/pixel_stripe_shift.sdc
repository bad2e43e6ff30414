if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) constraints
}
set stripe_mode shift

# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source $::env(CONSTRAINTS_DIR)/pixel_stripe.sdc
