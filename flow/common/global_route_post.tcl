# ANTENNA REPAIR
# Nets into the hardened views' inputs carry the antenna gate area that the
# run-time LEFs add, so the repair sees them. ANTENNA_RATIO_MARGIN defaults
# to 30.
#
# A level may first repair by jumpers alone (ANTENNA_JUMPER_ITERATIONS),
# which add no cells, and let the diode rounds that follow end with some
# overflow (ANTENNA_ALLOW_CONGESTION = 1) for detailed routing to settle;
# the incremental route after the diodes otherwise allows none and stops
# with GRT-0232.
set margin [expr {[info exists ::env(ANTENNA_RATIO_MARGIN)] ? $::env(ANTENNA_RATIO_MARGIN) : 30}]
set iterations [expr {[info exists ::env(ANTENNA_DIODE_ITERATIONS)] ? $::env(ANTENNA_DIODE_ITERATIONS) : 5}]
if {[info exists ::env(ANTENNA_JUMPER_ITERATIONS)] && $::env(ANTENNA_JUMPER_ITERATIONS) > 0} {
  repair_antennas -jumper_only -iterations $::env(ANTENNA_JUMPER_ITERATIONS)
}
set options {}
if {[info exists ::env(ANTENNA_ALLOW_CONGESTION)] && $::env(ANTENNA_ALLOW_CONGESTION)} {
  lappend options -allow_congestion
}
repair_antennas -iterations $iterations -ratio_margin $margin {*}$options
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# TIMING WITH THE DIODES
# The stage's own figures and repair come before the diodes.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
puts "Slew violations after antenna repair: [sta::max_slew_violation_count]"
puts "Capacitance violations after antenna repair: [sta::max_capacitance_violation_count]"
