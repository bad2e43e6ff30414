if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) constraints
}
set top_mode func

# Functional operation: no scan shift, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source $::env(CONSTRAINTS_DIR)/trig_top.sdc
