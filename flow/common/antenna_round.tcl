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

# PINS THAT THE ROUTER CANNOT REACH AGAIN
# ANTENNA_BLOCKED_PINS names a file of pins, one a line, on which an earlier
# try of this round stopped with DRT-1231 (a pin without an access point).
# The first route reached such a pin, but a router in a session of its own,
# which takes the wires already in the database as given, found none of its
# access points free (run r30: u_matcher1/class_valid[2]$_DFF_PN0_/RESET_B;
# in run r31's trials, taking the diodes off its net changed nothing, and
# mirroring the cell left its pins unreached, DRT-0206).
# So, after the diodes, every net whose global route passes the cell's
# global-routing cells loses its wires and is routed again from that global
# route.
set block [ord::get_db_block]
set blocked_pins {}
if {[env_var_exists_and_non_empty ANTENNA_BLOCKED_PINS] && [file exists $::env(ANTENNA_BLOCKED_PINS)]} {
  set file [open $::env(ANTENNA_BLOCKED_PINS)]
  set blocked_pins [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
}
foreach pin $blocked_pins {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "Antenna round: no instance for the pin $pin"
  }
  set box [$inst getBBox]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      if {[$g xMax] > [$box xMin] && [$g xMin] < [$box xMax] && [$g yMax] > [$box yMin] && [$g yMin] < [$box yMax]} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
        break
      }
    }
  }
  if {![llength $nets]} {
    error "Antenna round: no global route passes the cell of the blocked pin $pin"
  }
  puts "Antenna round: blocked pin $pin; wires removed from [llength $nets] nets: [join $nets {, }]"
}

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
