# deliberate test input: a setup uncertainty longer than the core period, so every core_clk path fails
set_clock_uncertainty -setup 14.0 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_transition 1.5 [current_design]
