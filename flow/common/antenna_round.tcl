# ANTENNA ROUND AFTER DETAILED ROUTING
# One round a session: diodes on the nets over the rule, then detailed
# routing again from the routed database. In a session of its own the router
# keeps the wires that the diodes leave alone (run r27: 3,119 violations
# after the first pass on the top), where the flow's own round, in the
# session of the first route, routes every net again from the global routes
# (11,678, run r25) and took over two hours. The database already holds the
# met4 tracks of detail_route_pre.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set violations [check_antennas]
if {$violations == 0} {
  puts "Antenna round: no net over the rule"
  exit
}
puts "Antenna round: $violations nets over the rule"

repair_antennas
check_placement -verbose

# ROUTE
# The arguments are the flow's own (detail_route.tcl).
set_propagated_clock [all_clocks]
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend arguments -verbose 1 -drc_report_iter_step 5
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$arguments

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Antenna round: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
