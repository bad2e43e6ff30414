# CLOCK TAPS ON THE GLOBAL ROUTE
# The tree's gated branches and block pins are tapped after the tree on the
# placement's parasitics (cts_post.tcl), which put every gated branch within
# 0.08 ns of the free registers' mean at ss. On the global route of the same
# tree (run r33) the branches stood -0.494 to +0.406 ns off: u_buffer1's
# four column branches early, the readout's six and the matchers late, and
# sign-off's extraction agreed (top skew 1.689 ns at ss, run r33). The same
# passes therefore run again on the global route's parasitics, in an
# incremental route that routes each move's nets again before they are
# timed. Buffers that an early branch gets before its gate are legalized
# before the nets are routed again.
source [file join [file dirname [info script]] clock_taps.tcl]
source /opt/signoff/sdc.tcl
set ::clock_taps::parasitics global_routing
set clock_root [[ord::get_db_block] findNet core_clk]
global_route -start_incremental
::clock_taps::update
for {set pass 1} {$pass <= $::clock_taps::passes} {incr pass} {
  if {![::clock_taps::retap_gates $clock_root]} break
}
::clock_taps::delay_early_gates $clock_root
::clock_taps::report_branches $clock_root
::clock_taps::retap_blocks $clock_root

# The moves shift clock arrivals after the stage's own repair, so setup and
# hold are repaired again as the stage repairs them (on run r33's global
# route the passes left -0.05 ns of hold).
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] .. common global_route_post.tcl]
