# PERIODS AND PORT BUDGETS
# Budgets are {min max} in ns outside the chip, against the port's clock at
# the mean arrival of the top's registers. In func and in the flow the scan
# ports carry no data, so they only have to settle within the cycle less
# 1 ns for the neighbour's input, and their real budget is the shift one.
set top_period(func,core_clk)  13.333
set top_period(func,port_clk)  40.0
set top_period(shift,core_clk) 50.0
set top_period(shift,port_clk) 50.0
set top_crossing_bound 13.333
set top_port_chains {20}

set top_budget(func,dig)     {0.0 5.3}
set top_budget(func,ts_sync) {0.0 6.7}
set top_budget(func,trig)    {0.0 6.0}
set top_budget(func,ro)      {0.0 6.0}
set top_budget(func,cfg)     {0.0 20.0}
set top_budget(func,scan)    {0.0 1.0}
set top_budget(shift,all)    {0.0 20.0}

set top_timing [expr {$top_mode eq "shift" ? "shift" : "func"}]

# CLOCKS
create_clock -name core_clk -period $top_period($top_timing,core_clk) [get_ports core_clk]
create_clock -name port_clk -period $top_period($top_timing,port_clk) [get_ports port_clk]
source $::env(CONSTRAINTS_DIR)/margins.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK SLEW
# Every pin of the clock network (ports, tree buffers, clock gates, partition
# and SRAM clock pins, register clock pins) is held to 0.24 ns at every
# corner and mode. Sign-off holds register clock pins to 150 ps at the
# typical corner; the kit's cells are about 1.6 times slower at the slow
# corner, hence 0.24 ns there. The clock report (scripts/clock_report.tcl)
# applies this limit at ss and ff in func and shift on the final layout.
set_max_transition 0.24 -clock_path [all_clocks]

# SRAM DERATES
# The SRAMs have a typical view only, so their delays are scaled as the kit's
# cells scale from typical: buf_2 and dfxtp_1 take 1.9 and 2.1 times their
# typical delay at ss 1.60 V 100 C, and 0.71 and 0.64 times at ff.
set_timing_derate -early 0.60 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 2.20 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# CROSSINGS
# The register port's request and acknowledge cross through two-flop
# synchronizers, and the address and data they qualify are held by the
# handshake, so every path between the asynchronous clocks is bounded to one
# core period without clock latency and has no hold check.
set_max_delay $top_crossing_bound -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk]
set_max_delay $top_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk]
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set top_clock(core_clk) [at_mean_arrival core_clk]
set top_clock(port_clk) [at_mean_arrival port_clk]

proc top_port_delay {direction clock group ports} {
  global top_timing top_budget top_clock
  set key [expr {$top_timing eq "shift" ? "shift,all" : "func,$group"}]
  lassign $top_budget($key) min max
  set_${direction}_delay {*}$top_clock($clock) -min $min [get_ports $ports]
  set_${direction}_delay {*}$top_clock($clock) -max $max [get_ports $ports]
}

# Digitizer, south edge
top_port_delay input core_clk dig {dig_sample[*] dig_valid dig_slot[*]}

# Trigger and readout, north edge
top_port_delay output core_clk trig {trig_valid trig_class[*] trig_position[*] trig_timestamp[*]}
top_port_delay input core_clk ro {ro_ready}
top_port_delay output core_clk ro {ro_valid ro_data[*]}

# Register port and time sync, west edge
top_port_delay input port_clk cfg {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
top_port_delay output port_clk cfg {cfg_ack cfg_rdata[*]}
top_port_delay input core_clk ts_sync {ts_sync}

# Scan, east edge
set core_scan_in {}
set core_scan_out {}
set port_scan_in {}
set port_scan_out {}
foreach port [get_ports scan_in[*]] {
  regexp {\[(\d+)\]} [get_full_name $port] -> chain
  set side [expr {$chain in $top_port_chains ? "port" : "core"}]
  lappend ${side}_scan_in "scan_in\[$chain\]"
  lappend ${side}_scan_out "scan_out\[$chain\]"
}
top_port_delay input core_clk scan $core_scan_in
top_port_delay output core_clk scan $core_scan_out
top_port_delay input port_clk scan $port_scan_in
top_port_delay output port_clk scan $port_scan_out
if {$top_mode ne "func"} {
  top_port_delay input core_clk scan {scan_en scan_mode}
}

# RESETS
if {$top_mode eq "shift"} {
  top_port_delay input core_clk reset {core_rst_n}
  top_port_delay input port_clk reset {port_rst_n}
} else {
  # The reset pins are asynchronous and feed the reset synchronizers, so they
  # are bounded like the crossings and have no removal check.
  set_max_delay $top_crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n port_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n port_rst_n}]
}
