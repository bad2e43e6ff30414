# PORT BUDGETS FROM THE BUILT TREE
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
# A hold buffer on an SRAM pin in a column without rows stood 600 um from
# the nearest row, beyond the legalizer's default reach of 100 rows
# (DPL-0036), so the reach is widened.
repair_timing_helper
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
