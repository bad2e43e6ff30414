source [file join [file dirname [info script]] .. common tie_padding.tcl]

# CLOCK NETS OF THE TREE
# The 392 row gates of the history and the hit rows drive ten and eight
# flops each. The tree put three buffers behind every one of them and
# balanced the free registers against those branches too, which clocked the
# free registers after the slot-gated sums that they feed (run r27). The
# tree is therefore built on core_clk and the slot clocks only, and each row
# gate drives its flops directly.
set nets {core_clk}
foreach net [[ord::get_db_block] getNets] {
  if {[string match *slot_clk* [$net getName]]} {
    lappend nets [$net getName]
  }
}
if {[llength $nets] != 17} {
  error "Clock nets of the tree: [llength $nets] found, expected core_clk and 16 slot clocks"
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $nets " "]]
puts "Clock nets of the tree: [llength $nets]"
