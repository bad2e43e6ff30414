# CLOCK TAPS ON THE GLOBAL ROUTE
# The tree's gated branches and block pins are tapped after the tree on the
# placement's parasitics (cts_post.tcl). On the global route of run r33's
# tree the branches stood -0.494 to +0.406 ns off the free registers' mean
# at ss: u_buffer1's four column branches early, the readout's six and the
# matchers late, and sign-off's extraction agreed (top skew 1.689 ns at ss,
# run r33), where the placement estimate had put them elsewhere. The same
# passes therefore run again on the global route's parasitics, in an
# incremental route that routes each move's nets again before they are
# timed. Early branches get no buffers here: an inserted buffer inside the
# incremental route stopped the parasitics estimate with EST-0104 (run r37's
# first try), so only cts_post.tcl adds them.
source [file join [file dirname [info script]] clock_taps.tcl]
source /opt/signoff/sdc.tcl
set ::clock_taps::parasitics global_routing
set clock_root [[ord::get_db_block] findNet core_clk]
global_route -start_incremental
::clock_taps::update
for {set pass 1} {$pass <= $::clock_taps::passes} {incr pass} {
  if {![::clock_taps::retap_gates $clock_root]} break
}
::clock_taps::report_branches $clock_root
::clock_taps::retap_blocks $clock_root
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The moves shift clock arrivals after the stage's own hold repair (on run
# r33's global route they left -0.05 ns of hold), but no resizer command may
# follow them in this session: the hold repair here stopped with EST-0104
# (inconsistent parasitics state, run r37's second try). The top's ECO
# rounds repair hold on the routed top instead.

source [file join [file dirname [info script]] .. common global_route_post.tcl]
