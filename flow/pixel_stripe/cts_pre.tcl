source [file join [file dirname [info script]] .. common tie_padding.tcl]

set block [ord::get_db_block]

# ROW BUFFERS
# The ten flops of a history row (eight of a hit row) lie up to 330 um apart,
# and a row gate that drives them directly gives them 330 ps of clock slew at
# tt (run r27). Each row gate therefore drives one clkbuf_16 placed at the
# centroid of its flops. The buffer and both of its nets are left out of the
# tree below.
set row_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *lclkp* [[$inst getMaster] getName]]} continue
  if {![string match *u_history/g_row* $name] && ![string match u_hit/g_row* $name]} continue
  set net [[$inst findITerm GCLK] getNet]
  set flops 0
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
    incr flops
  }
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {$flops == 0 || [llength $loads] != $flops} {
    error "Row gate $name: $flops loads in the database, [llength $loads] in the timer"
  }
  set centroid [list [ord::dbu_to_microns [expr {$x / $flops}]] [ord::dbu_to_microns [expr {$y / $flops}]]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$net getName]] -load_pins $loads \
    -location $centroid -buffer_name row_buffer_$row_buffers -net_name row_clock_$row_buffers
  incr row_buffers
}
if {$row_buffers != 392} {
  error "Row buffers: $row_buffers inserted, expected 384 history rows and 8 hit rows"
}
puts "Row buffers: $row_buffers"

# CLOCK NETS OF THE TREE
# Built on core_clk and the 16 slot clocks only, so that the free registers
# are not delayed to match the row branches (run r27).
set nets {core_clk}
foreach net [$block getNets] {
  if {[string match *slot_clk* [$net getName]]} {
    lappend nets [$net getName]
  }
}
if {[llength $nets] != 17} {
  error "Clock nets of the tree: [llength $nets] found, expected core_clk and 16 slot clocks"
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $nets " "]]
puts "Clock nets of the tree: [llength $nets]"
