# ANTENNA REPAIR
# Nets into the hardened views' inputs carry the antenna gate area that the
# run-time LEFs add, so the repair sees them. ANTENNA_RATIO_MARGIN defaults
# to 30.
set margin [expr {[info exists ::env(ANTENNA_RATIO_MARGIN)] ? $::env(ANTENNA_RATIO_MARGIN) : 30}]
repair_antennas -iterations 5 -ratio_margin $margin
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
