if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) constraints
}
set top_mode shift

# Scan shift: every flop takes its scan input, every clock gate is open, and
# the reset pins bypass the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both reset pins inactive during shift, because through the
# bypass a reset that moved would clear the chains. Shift therefore has no
# recovery or removal check on them, and func times them.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports port_rst_n]

source $::env(CONSTRAINTS_DIR)/trig_top.sdc
