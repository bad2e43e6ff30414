# TAPS OF THE GATED BRANCHES
# The tree builder puts the 408 clock gates on the leaves of one tree, as if
# each were a register, and hangs the free registers' own tree on the root
# behind four delay buffers to match those leaves. Behind a slot gate,
# though, lies a tree of three levels over the whole partition, and behind a
# row gate only its buffer. At the tree stage of run r28 (ss, placement
# parasitics) the registers were then clocked at 3.53 to 3.69 ns (free),
# 2.83 to 3.44 ns (rows) and 4.04 to 4.21 ns (slot clocks), and 103 port
# registers lay over 0.3 ns from the mean. Each slot gate is therefore moved
# two levels up its path, the free registers' root one buffer up, past the
# last delay buffer, and the 27 row gates that the builder left one level
# short of the leaves onto the nearest leaf.

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tap_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {[set buffer [tap_driver $net]] ne ""} {
    incr depth
    set net [[$buffer findITerm A] getNet]
  }
  return $depth
}

proc tap_ancestor {iterm levels} {
  set net [$iterm getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set buffer [tap_driver $net]
    if {$buffer eq ""} {
      error "Taps: [[$iterm getInst] getName] has no buffer $levels levels up"
    }
    set net [[$buffer findITerm A] getNet]
  }
  return $net
}

# A leaf buffer that loses its last load is removed with its net.
proc tap_move {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  set buffer [tap_driver $old]
  if {$buffer ne "" && [llength [$old getITerms]] == 1} {
    puts "Taps: [$buffer getName] removed, without loads"
    foreach pin [$buffer getITerms] {
      $pin disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
  }
}

proc tap_distance {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

set block [ord::get_db_block]
set gates {}
set leaf_depth 0
foreach inst [$block getInsts] {
  if {[string match *lclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
    set leaf_depth [expr {max($leaf_depth, [tap_depth [$inst findITerm CLK]])}]
  }
}

# Slot gates and shallow row gates
set slot_gates 0
set row_gates 0
foreach gate $gates {
  set name [$gate getName]
  set clock [$gate findITerm CLK]
  if {[string match u_pointer/g_slot* $name] || [string match u_rate/g_slot* $name]} {
    if {[tap_depth $clock] != $leaf_depth} {
      error "Taps: slot gate $name at depth [tap_depth $clock], the leaves at $leaf_depth"
    }
    tap_move $clock [tap_ancestor $clock 2]
    incr slot_gates
  } elseif {[tap_depth $clock] < $leaf_depth} {
    set nearest ""
    foreach iterm [[$clock getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match clkbuf_leaf_* [$inst getName]]} continue
      if {$nearest eq "" || [tap_distance $inst $gate] < [tap_distance $nearest $gate]} {
        set nearest $inst
      }
    }
    if {$nearest eq ""} {
      error "Taps: no leaf buffer beside $name"
    }
    tap_move $clock [[$nearest findITerm X] getNet]
    incr row_gates
  }
}
if {$slot_gates != 16} {
  error "Taps: $slot_gates slot gates found, expected 16"
}

# Rate loop's slot gates
# With every branch balanced, the global route of run r28 missed setup by
# 0.33 ns on 258 endpoints, nearly all of them threshold updates from
# u_pointer/visit_slot, while the paths out of the thresholds kept over 1 ns.
# The rate loop's eight slot gates, which lie within 25 um of each other,
# are therefore clocked through one buf_16, about 0.18 ns later at ss. A
# clkbuf_16 gave 0.23 ns, which put the two scan-end thresholds at 0.275 ns
# from the mean, too near the port skew limit of 0.3.
set rate_nets {}
set rate_pins {}
set x 0
set y 0
foreach gate $gates {
  if {![string match u_rate/g_slot* [$gate getName]]} continue
  set net [[$gate findITerm CLK] getNet]
  lappend rate_nets [$net getName]
  lassign [$gate getLocation] gate_x gate_y
  incr x $gate_x
  incr y $gate_y
}
set rate_nets [lsort -unique $rate_nets]
if {[llength $rate_nets] != 1} {
  error "Taps: the rate loop's slot gates hang on [llength $rate_nets] nets, expected one"
}
foreach pin [get_pins -of_objects [get_nets [lindex $rate_nets 0]] -filter "direction == input"] {
  if {[string match u_rate/g_slot*/CLK [get_full_name $pin]]} {
    lappend rate_pins $pin
  }
}
if {[llength $rate_pins] != 8} {
  error "Taps: [llength $rate_pins] clock pins of the rate loop's slot gates, expected 8"
}
set centroid [list [ord::dbu_to_microns [expr {$x / 8}]] [ord::dbu_to_microns [expr {$y / 8}]]]
# The resizer stops with EST-0104 on the nets that the moves above changed
# unless the parasitics are estimated again first.
estimate_parasitics -placement
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_nets [lindex $rate_nets 0]] -load_pins $rate_pins \
  -location $centroid -buffer_name rate_clock_buffer -net_name rate_clock

# Free registers' root
set roots {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_0_* [$inst getName]]} {
    lappend roots $inst
  }
}
if {[llength $roots] != 1} {
  error "Taps: [llength $roots] roots of the free registers' tree, expected 1"
}
set root_input [[lindex $roots 0] findITerm A]
tap_move $root_input [tap_ancestor $root_input 1]
puts "Taps: $slot_gates slot gates two levels up, $row_gates row gates onto a leaf, the free registers' root one buffer up, leaves at depth $leaf_depth"

source [file join [file dirname [info script]] .. common post_cts.tcl]
