source [file join [file dirname [info script]] clock_taps.tcl]

# CLOCK PIN SLEW
# A few registers in the south strip and beside the SRAMs hang on tree nets
# whose drivers stand up to 950 um away (0.69 ns of slew at ss on
# u_buffer0/ram_read_address[1], run r28).
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set clock_root [[ord::get_db_block] findNet core_clk]
set clock_roots [list $clock_root [[ord::get_db_block] findNet port_clk]]
::clock_taps::update
::clock_taps::mend_slew $clock_root

# CLOCK PORTS
::clock_taps::buffer_port core_clk sky130_fd_sc_hd__clkbuf_16
::clock_taps::buffer_port port_clk sky130_fd_sc_hd__clkbuf_16

# GATED BRANCHES
# The tree builder hangs the 27 clock gates on the macro tree, each behind a
# chain of the latency balancer's delay buffers. The placed chains double
# back on themselves (hops of 0.4 to 0.7 ns at ss, against 0.21 ns for a
# buffer), so gated registers arrived up to 1.7 ns after the free registers'
# mean and the readout's output registers 0.88 ns after the mean of all
# (run r28). Each gate's clock pin is therefore moved to the tree net whose
# arrival, plus the gate's subtree as measured, meets the free registers'
# mean.
for {set pass 1} {$pass <= $::clock_taps::passes} {incr pass} {
  if {![::clock_taps::retap_gates $clock_root]} break
}
# Branches left early after the passes get buffers before their gates: at
# the end of run r33's passes u_buffer1's four column branches stood 0.42 to
# 0.47 ns early with no later net within reach.
::clock_taps::delay_early_gates $clock_root
::clock_taps::report_branches $clock_root

# EARLY LEAVES
# The free registers' own tree leaves some leaves early: on run r38's layout
# the free registers beside the west SRAMs, which capture their read data,
# stood 0.2 to 0.4 ns before the free registers' mean at ss. Those leaves get
# buffers before their drivers, and the SRAMs' clk1 pins follow them in the
# block pass below.
::clock_taps::delay_early_leaves $clock_root

# BLOCK CLOCK PINS
# The tree builder balances each partition's pin by the model's insertion
# against the register mean before the gates above move it, and it put
# u_stripe1 behind one more delay buffer than u_stripe0 on the same leaf:
# flat timing of run r34's layouts saw u_stripe1's registers 0.279 ns after
# the top's at ss. The SRAMs' four clk1 pins hang on one leaf net across 1.1 mm of the
# south strip, 1.03 to 1.48 ns after their capture registers at ss (run r33).
# The SRAM latches its read address on the falling edge and its read data
# reach the capture registers half a cycle later, so an earlier clk1 gives
# the read path its time and takes it from the address path, which had more
# than 8 ns of slack (run r34).
::clock_taps::retap_blocks $clock_root
# Pins still early get buffers before them: on run r38's global route
# u_stripe3's pin stood 0.332 ns early with no later tree net within reach.
::clock_taps::delay_early_blocks $clock_root

# The moves change the loads of the nets that they join, so the slew is
# checked again.
::clock_taps::mend_slew $clock_root

# TREE SLEW
::clock_taps::mend_tree_slew $clock_roots

source [file join [file dirname [info script]] .. common post_cts.tcl]
