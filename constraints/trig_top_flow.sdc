# The flow times the functional budgets with scan_en and scan_mode left free,
# so that shift paths get hold repair along with the functional ones.
if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) constraints
}
set top_mode flow
source $::env(CONSTRAINTS_DIR)/trig_top.sdc
