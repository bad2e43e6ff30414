# The flow times the functional budgets with scan_en and scan_mode left free,
# so that shift paths get hold repair along with the functional ones.
if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) constraints
}
set top_mode flow
source $::env(CONSTRAINTS_DIR)/trig_top.sdc

# PARTITION SCAN PINS
# In func the top's own scan budget (1.0 ns at the scan ports) leaves each
# partition's scan wires most of a cycle, while the partition's budget table
# gives the top only its func scan budget outside each partition scan pin.
# The west pair's scan wires run about 3 mm to the scan ports on the east
# edge, were left as chains of small buffers with nothing to time them
# against, and missed that budget on 12 pins at ss (6.04 ns of wire to
# u_stripe0/scan_out[2], 7.038 against 6.0, run r33). The flow therefore
# times them against the table, with the setup uncertainty as margin:
# - outputs by a path delay from the partition pin to the ports, whose
#   required time is the budget less the uncertainty and the port's output
#   delay, so the wire gets the budget less 1.4 ns;
# - inputs by the input delay of the ports that feed them, raised to the
#   budget plus the uncertainty, so that with the partition's clock pin
#   tapped by its model's insertion the normal check leaves the wire the
#   budget less 1.4 ns as well.
# Sign-off and the budget check keep the top's own scan budget.
source $::env(CONSTRAINTS_DIR)/pixel_stripe_budget.tcl
lassign $stripe_budget(func,scan) - top_scan_budget
set_max_delay $top_scan_budget -from [get_pins u_stripe*/scan_out[*]] -to [get_ports scan_out[*]]
# The port behind a partition input, back through buffers and inverters.
proc top_port_feeding {pin} {
  set net [get_nets -of_objects $pin]
  for {set step 0} {$step < 64} {incr step} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} { return [get_full_name [lindex $ports 0]] }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set inputs [get_pins -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set net [get_nets -of_objects $inputs]
  }
  error "trig_top_flow.sdc: no port drives [get_full_name $pin] through buffers alone"
}
set top_stripe_scan_in {}
foreach pin [get_pins u_stripe*/scan_in[*]] { lappend top_stripe_scan_in [top_port_feeding $pin] }
set top_stripe_scan_in [lsort -unique $top_stripe_scan_in]
if {[llength $top_stripe_scan_in] != 16} {
  error "trig_top_flow.sdc: the partitions' scan inputs come from [llength $top_stripe_scan_in] ports, not 16"
}
set_input_delay {*}$top_clock(core_clk) -max [expr {$top_scan_budget + 0.4}] [get_ports $top_stripe_scan_in]
