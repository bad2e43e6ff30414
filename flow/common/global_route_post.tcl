# ANTENNA REPAIR
# Nets into the hardened views' inputs carry the antenna gate area that the
# run-time LEFs add, so the repair sees them.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
