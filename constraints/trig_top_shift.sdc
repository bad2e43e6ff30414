if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) constraints
}
set top_mode shift

# Scan shift: every flop takes its scan input, every clock gate is open, and
# the reset pins bypass the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source $::env(CONSTRAINTS_DIR)/trig_top.sdc
