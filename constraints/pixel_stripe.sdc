source $::env(CONSTRAINTS_DIR)/pixel_stripe_budget.tcl

# CORE CLOCK
create_clock -name core_clk -period $stripe_period($stripe_mode) [get_ports core_clk]
source $::env(CONSTRAINTS_DIR)/margins.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
# The partition's Liberty is written without the clock port's driver, because
# write_timing_model would add its delay to every arc.
if {[info exists ::abstract_views] && $::abstract_views} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
}
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set stripe_clock [at_mean_arrival core_clk]

proc stripe_port_delay {direction group ports} {
  global stripe_mode stripe_budget stripe_clock
  lassign $stripe_budget($stripe_mode,$group) min max
  set_${direction}_delay {*}$stripe_clock -min $min [get_ports $ports]
  set_${direction}_delay {*}$stripe_clock -max $max [get_ports $ports]
}

# Samples
stripe_port_delay input dig {dig_sample[*]}
stripe_port_delay input slot {dig_valid dig_slot[*]}

# Configuration and reset
stripe_port_delay input cfg {cfg_load cfg_index[*] cfg_value[*]}
stripe_port_delay input reset {core_rst_n}

# Hit bits
stripe_port_delay output hit {hit[*]}

# Scan
stripe_port_delay input scan {scan_en scan_in[*]}
stripe_port_delay output scan {scan_out[*]}
