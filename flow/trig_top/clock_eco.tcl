# CLOCK BALANCE ON THE ROUTED TOP
# Sourced by flow/common/eco.tcl (ECO_CLOCK_TCL) once the round has read its
# extraction of the routed top and before its repairs, so that the hold
# repair that follows sees the new arrivals.
#
# The tree stages (cts_post.tcl, global_route_post.tcl) aim the clock pins
# on estimated parasitics, and the routed wires move the arrivals again: on
# run r40's routed top (5_route), by this round's extraction, core_clk's
# sinks stood from 5.469 to 6.004 ns at ss (skew 0.536 against 0.40) and
# from 1.995 to 2.217 ns at ff (0.222 against 0.20), with u_bank's free
# registers latest and the SRAM read-data capture registers earliest.
#
# Here the arrivals are the extracted wires' own. A master swap keeps every
# pin and so the extracted parasitics, and STA times it exactly: each tree
# buffer and clock gate in turn tries the next smaller and the next larger
# master of its family, every sink below its driver is timed again (a swap
# changes the load on that net and so its siblings too), and the swap stays
# if it lowers the cost below and the pins on the nets into and out of the
# cell keep their slew limits (SLEW LIMITS below). A smaller master delays what it drives, and on a long net it
# can also hasten its siblings: on r40's top a smaller leaf beside u_buffer1's
# SRAM moved its own registers 0.053 ns earlier at ss. The round's detailed
# placement and routing then place and wire the swapped cells, and the next
# round measures again on its own extraction.
#
# COST
# At each corner, the skew over the limit, plus half the mean amount by which
# the sinks stand before the floor (the latest sink less the limit and
# margin), also over the limit. The first term holds the latest sink, the
# second moves the early groups up even while the earliest sink stays.
#
# Before the swaps, every net of both clocks' trees with a pin above the
# tree slew limit gets a larger driver (::clock_taps::mend_tree_slew), on the
# same extracted parasitics, and keeps it only where the net then meets the
# limit (TREE SLEW below).
#
# Sinks are counted as the clock report counts them: register clock pins and
# the SRAMs' clock pins at their active edge. A cell with a partition's clock
# pin below it, or on the net that it drives, is left alone, since those pins
# are aimed by the model's insertion delay, not by their own arrival: after
# the swaps each partition pin is aimed on its own (PARTITION CLOCK PINS).
source [file join [file dirname [info script]] clock_taps.tcl]
source /opt/signoff/sdc.tcl

namespace eval ::clock_eco {
  variable corners {slow fast}
  variable limit {slow 0.40 fast 0.20}   ;# ns, the clock report's skew limits
  variable margin {slow 0.03 fast 0.015} ;# ns, kept below each limit
  variable early_weight 0.5
  variable gain 0.0005                   ;# least fall in the cost that a swap must give
  variable register_slew_limit 0.175     ;# ns at ss, as mend_slew (0.15 at tt)
  variable other_slew_limit 0.22         ;# ns at ss, on SRAM clock pins
  variable tree_slew_worst 0.0           ;# ns at ss, the tree's worst pin before the swaps
  variable passes 6
  variable nodes {}
  variable all {}
}

# THE TREE
# Tree cells in order from the root, each with the sinks below it and the
# cell that drives it ("" for the root net).
proc ::clock_eco::collect {net parent} {
  variable nodes
  variable below
  variable blocked
  variable above
  set sinks {}
  set block 0
  foreach term [::clock_taps::loads_of $net] {
    set inst [$term getInst]
    if {[::clock_taps::is_dummy $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[string match sky130_sram_* [$master getName]]} {
        lappend sinks $term
      } else {
        set block 1
      }
      continue
    }
    if {[::clock_taps::is_gate $inst]} {
      if {[[$term getMTerm] getName] ne "CLK"} continue
      set out [[$inst findITerm GCLK] getNet]
    } elseif {[::clock_taps::is_buffer $inst] && [::clock_taps::output_of $inst] ne ""} {
      set out [[::clock_taps::output_of $inst] getNet]
    } else {
      lappend sinks $term
      continue
    }
    set name [$inst getName]
    lappend nodes $inst
    set above($name) $parent
    lassign [collect $out $name] sub sub_block
    set below($name) $sub
    set blocked($name) $sub_block
    lappend sinks {*}$sub
    set block [expr {$block || $sub_block}]
  }
  # A partition pin on this net is moved by any swap of its siblings.
  if {$block} {
    foreach term [::clock_taps::loads_of $net] {
      set inst [$term getInst]
      if {![[$inst getMaster] isBlock]} { set blocked([$inst getName]) 1 }
    }
  }
  list $sinks $block
}

# The database escapes the brackets of bus bits in its names and STA does not.
proc ::clock_eco::plain {name} { string map {\\ ""} $name }

# The clock report's sinks: register and SRAM clock pins with an active edge,
# as ::clock_arrival::latencies finds them. Other clock pins below the tree
# (the antenna diodes on its nets) are left out of every cell's sinks.
proc ::clock_eco::report_sinks {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
    dict set found [plain [get_full_name $pin]] 1
  }
  return $found
}

# TIMING
# Arrival midway between early and late at the pin's active edge, at both
# corners, as the clock report takes it.
proc ::clock_eco::measure {terms} {
  variable time
  sta::worst_slack_cmd max
  foreach term $terms {
    set vertex [lindex [[get_pins [$term getName]] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set found [::clock_arrival::at_vertex $vertex [expr {$edge eq "" ? "rise" : $edge}]]
    if {![dict exists $found core_clk slow] || ![dict exists $found core_clk fast]} {
      error "clock_eco: core_clk does not reach [$term getName] at both corners"
    }
    set time([$term getName]) [list [expr {[dict get $found core_clk slow] * 1e9}] \
      [expr {[dict get $found core_clk fast] * 1e9}]]
  }
}
# The cost of the present arrivals, and for the log each corner's range.
proc ::clock_eco::cost {{ranges_var ""}} {
  variable all
  variable time
  variable corners
  variable limit
  variable margin
  variable early_weight
  if {$ranges_var ne ""} { upvar 1 $ranges_var ranges }
  set ranges {}
  set total 0.0
  foreach corner $corners index {0 1} {
    set values [lmap term $all { lindex $time([$term getName]) $index }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set bound [dict get $limit $corner]
    set floor [expr {$high - $bound + [dict get $margin $corner]}]
    set early 0.0
    foreach value $values {
      if {$value < $floor} { set early [expr {$early + $floor - $value}] }
    }
    set total [expr {$total + ($high - $low) / $bound + $early_weight * $early / [llength $values] / $bound}]
    lappend ranges $corner $low $high
  }
  return $total
}
proc ::clock_eco::report {label} {
  set value [cost ranges]
  set line "Clock balance $label: cost [format %.4f $value]"
  foreach {corner low high} $ranges {
    append line [format "  %s %.3f to %.3f ns, skew %.3f" $corner $low $high [expr {$high - $low}]]
  }
  puts $line
}

# MASTERS
# The next smaller and the next larger master of the cell's family.
proc ::clock_eco::neighbours {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master - family drive]} { return {} }
  set smaller ""
  set larger ""
  foreach cell [get_lib_cells -quiet ${family}_*] {
    set name [get_name $cell]
    if {![regexp "^${family}_(\[0-9\]+)\$" $name - size] || [get_property $cell dont_use]} continue
    if {$size < $drive && ($smaller eq "" || $size > [lindex $smaller 1])} { set smaller [list $name $size] }
    if {$size > $drive && ($larger eq "" || $size < [lindex $larger 1])} { set larger [list $name $size] }
  }
  set found {}
  foreach choice [list $smaller $larger] {
    if {$choice ne ""} { lappend found [lindex $choice 0] }
  }
  return $found
}
proc ::clock_eco::swap {inst master} {
  replace_cell [lindex [get_cells [$inst getName]] 0] [lindex [get_lib_cells $master] 0]
}
# SLEW LIMITS
# The pins on the nets into and out of the cell, since a larger master also
# loads the net that drives it. Register clock pins keep register_slew_limit
# (sign-off holds them to 150 ps at tt) and the SRAMs' clock pins
# other_slew_limit. The other pins of the tree, the inputs of its buffers and
# clock gates and the antenna diodes on its nets, keep the SDC's clock-path
# limit (0.24 ns) where the tree meets it; the tree builder's trunks and
# cluster nets miss it (1.005 ns at ss on run r44's routed top by the first
# round's extraction), so here such a pin may rise up to the tree's worst pin
# before the swaps (tree_slew_worst), which leaves the tree's worst pin where
# it was. On r44's routed top the 0.22 ns limit on tree pins refused the
# one swap that lowered the cost from the first round's last state
# (clkbuf_3_1_0_core_clk_regs to clkbuf_8, cost 1.844 to 1.789, the earliest
# sink at ss from 5.349 to 5.370 ns), because it took the input of
# clkbuf_early_30_core_clk5063 from 0.225 to 0.358 ns (trial exp49).
# A pin above its limit before a swap may not get worse.
proc ::clock_eco::pin_slews {inst} {
  set slews {}
  set input [expr {[::clock_taps::is_gate $inst] ? [$inst findITerm CLK] : [::clock_taps::input_of $inst]}]
  foreach net [list [$input getNet] [[::clock_taps::output_of $inst] getNet]] {
    foreach term [::clock_taps::loads_of $net] {
      dict set slews [$term getName] [list $term [::clock_taps::slew $term]]
    }
  }
  return $slews
}
proc ::clock_eco::pin_limit {term} {
  variable register_slew_limit
  variable other_slew_limit
  variable tree_slew_worst
  set load [$term getInst]
  set master [$load getMaster]
  if {[$master isBlock]} { return $other_slew_limit }
  if {[::clock_taps::is_buffer $load] || [::clock_taps::is_gate $load]
      || [string match *diode* [$master getName]]} {
    return [expr {max(0.24, $tree_slew_worst)}]
  }
  return $register_slew_limit
}
proc ::clock_eco::slew_fits {inst before} {
  dict for {name entry} [pin_slews $inst] {
    lassign $entry term now
    if {$now <= [pin_limit $term]} continue
    if {![dict exists $before $name] || $now > [lindex [dict get $before $name] 1] + 0.001} { return 0 }
  }
  return 1
}
# The worst pin of both clocks' trees, at ss, before the swaps.
proc ::clock_eco::tree_worst {} {
  set block [ord::get_db_block]
  set worst 0.0
  foreach root [list [$block findNet core_clk] [$block findNet port_clk]] {
    foreach net [::clock_taps::tree_nets $root] {
      set worst [expr {max($worst, [::clock_taps::worst_slew $net])}]
    }
  }
  return $worst
}

# ONE PASS
# From the root down, each cell tries its neighbouring masters and keeps the
# one that lowers the cost most.
proc ::clock_eco::pass {} {
  variable nodes
  variable below
  variable blocked
  variable above
  variable all
  variable time
  variable gain
  set count 0
  set before [cost]
  foreach inst $nodes {
    set name [$inst getName]
    if {$blocked($name) || ![llength $below($name)]} continue
    set parent $above($name)
    set affected [expr {$parent eq "" ? $all : $below($parent)}]
    set saved [lmap term $affected { set time([$term getName]) }]
    set old [[$inst getMaster] getName]
    set best $old
    set best_cost $before
    set old_slews [pin_slews $inst]
    foreach master [neighbours $inst] {
      swap $inst $master
      measure $affected
      set now [cost]
      if {$now < $best_cost - $gain && [slew_fits $inst $old_slews]} {
        set best $master
        set best_cost $now
      }
      foreach term $affected value $saved { set time([$term getName]) $value }
    }
    swap $inst $best
    if {$best ne $old} {
      measure $affected
      puts [format "Clock balance: %s %s -> %s, cost %.4f -> %.4f (%d sinks below, %d timed)" \
        $name $old $best $before $best_cost [llength $below($name)] [llength $affected]]
      set before $best_cost
      incr count
    }
  }
  return $count
}

proc ::clock_eco::collect_sinks {} {
  variable nodes
  variable below
  variable all
  set root [[ord::get_db_block] findNet core_clk]
  set nodes {}
  lassign [collect $root ""] found -
  set counted [report_sinks]
  set all {}
  set other {}
  foreach term $found {
    if {[dict exists $counted [plain [$term getName]]]} {
      lappend all $term
    } else {
      lappend other [$term getName]
    }
  }
  foreach inst $nodes {
    set name [$inst getName]
    set below($name) [lmap term $below($name) {
      if {![dict exists $counted [plain [$term getName]]]} continue
      set term
    }]
  }
  puts "Clock balance: [llength $nodes] tree cells, [llength $all] sinks,\
    [llength $other] other clock pins left out ([lrange $other 0 3] ...)"
}

proc ::clock_eco::balance {} {
  variable passes
  variable all
  variable tree_slew_worst
  set tree_slew_worst [tree_worst]
  puts [format "Clock balance: tree's worst pin %.3f ns at ss before the swaps" $tree_slew_worst]
  measure $all
  report before
  for {set round 1} {$round <= $passes} {incr round} {
    set count [pass]
    measure $all
    report "after pass $round ($count swaps)"
    if {!$count} break
  }
  extremes
}

# The earliest and latest sinks at each corner with their drivers, for the log.
proc ::clock_eco::extremes {} {
  variable all
  variable time
  foreach index {0 1} corner {slow fast} {
    set sorted [lsort -real -index 1 [lmap term $all { list $term [lindex $time([$term getName]) $index] }]]
    foreach {label part} [list earliest [lrange $sorted 0 4] latest [lrange $sorted end-4 end]] {
      foreach item $part {
        lassign $item term value
        set driver [[::clock_taps::driver_of [$term getNet]] getInst]
        puts [format "Clock balance %s %s %.3f ns %s driven by %s (%s)" $corner $label $value \
          [$term getName] [$driver getName] [[$driver getMaster] getName]]
      }
    }
  }
}

# TREE SLEW
# The tree stage's step (::clock_taps::mend_tree_slew), after which a driver
# made larger goes back to its own master where its net still has a pin
# above the limit: that larger driver would move the arrivals that the
# previous round balanced for no pin that meets the limit.
proc ::clock_eco::mend_tree_slew {roots} {
  set own {}
  foreach root $roots {
    foreach net [::clock_taps::tree_nets $root] {
      set driver [::clock_taps::driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      dict set own [$inst getName] [list $inst $net [[$inst getMaster] getName]]
    }
  }
  ::clock_taps::mend_tree_slew $roots
  dict for {name entry} $own {
    lassign $entry inst net master
    set larger [[$inst getMaster] getName]
    if {$larger eq $master} continue
    set worst [::clock_taps::worst_slew $net]
    if {$worst <= $::clock_taps::tree_slew_limit} continue
    ::clock_taps::resize $inst $master
    ::clock_taps::update
    puts [format "Tree slew: %s back to %s, worst pin of %s %.3f ns with %s, above %.3f" \
      $name $master [$net getName] $worst $larger $::clock_taps::tree_slew_limit]
  }
}

# PARTITION CLOCK PINS
# The clock report holds each partition's registers, by their mean arrival in
# flat timing, within 0.25 ns at ss and 0.125 ns at ff of the mean of the
# top's registers. Here a partition's registers are taken at its clock pin's
# arrival plus the insertion delay of its timing model at that corner
# (max_clock_tree_path of the corner's Liberty), as the tree stage aims them
# (::clock_taps::block_pins), plus partition_offset, and the top's
# registers at the mean of the sinks above less the SRAMs' pins, as flat
# timing counts them. partition_offset is flat timing's figure less this
# estimate, each partition's mean against the top's, on run r49's routed
# top before its ECO rounds (the rounds' own extraction, the same layout and
# SPEF in both): -0.105 to +0.012 ns at ss (mean -0.066) and -0.116 to
# -0.093 at ff (mean -0.108), since the model's scalar insertion is not the
# mean of the partition's registers in the linked design. Without it, an
# aim of the estimate at zero would leave the partitions about 0.11 ns
# early at ff, against 0.125.
#
# The swaps above move the top's registers and leave every cell with a
# partition pin below it alone, so without this step the partition pins stay
# where the tree stage aimed them while the top's mean moves.
#
# After the swaps each partition pin is aimed again. A pin whose driver
# drives it alone tries that driver's next smaller master when early, or the
# next larger when late; an early pin where no such swap pays gets a new
# buffer of its own beside the pin (partition_cell), up to partition_buffers
# a round. A change stays if it lowers the pin's cost (the larger of its
# misses at the two corners, each over that corner's limit) plus the
# balance's cost by gain, if the pins on the nets into and out of the
# changed cell keep their slew limits (SLEW LIMITS above), and if the
# sinks' skew at each corner stays within the limit less the margin, or does
# not rise where it was above: a new buffer takes the partition pin's load
# (0.096 pF in the routed partition's slow view) off the tree net, which
# moves the sinks below that net. A swap keeps the extracted parasitics;
# after a new buffer, or one taken back, the round's extraction is read
# again (read_parasitics), so that the old net keeps its wire and the new
# buffer's input is timed at the end of it; the new buffer's own net has
# none until the round's routing, and the next round's extraction measures
# it.
namespace eval ::clock_eco {
  variable partition_limit {slow 0.25 fast 0.125}  ;# ns, the clock report's limits
  variable partition_offset {slow -0.066 fast -0.108} ;# ns, flat timing less the estimate
  variable partition_cell sky130_fd_sc_hd__clkbuf_16
  variable partition_buffers 3                    ;# new buffers at one pin in a round
  variable partition_steps 12                     ;# changes tried at one pin in a round
}

proc ::clock_eco::partition_terms {} {
  set root [[ord::get_db_block] findNet core_clk]
  set terms {}
  foreach net [::clock_taps::tree_nets $root] {
    foreach term [::clock_taps::loads_of $net] {
      set master [[$term getInst] getMaster]
      if {[$master isBlock] && ![string match sky130_sram_* [$master getName]]} { lappend terms $term }
    }
  }
  if {![llength $terms]} { error "clock_eco: core_clk reaches no partition clock pin" }
  return $terms
}

# The model's max_clock_tree_path for a rising clock at each corner, from
# the Liberty of that corner that the flow loads.
proc ::clock_eco::insertion {master} {
  set found {}
  foreach corner {slow fast} variable {SLOW_MACRO_LIBS FAST_MACRO_LIBS} {
    foreach lib $::env($variable) {
      if {[file tail $lib] ne "${master}_$corner.lib"} continue
      set handle [open $lib]
      set text [read $handle]
      close $handle
      if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
        error "clock_eco: $lib has no max_clock_tree_path"
      }
      dict set found $corner $value
    }
    if {![dict exists $found $corner]} { error "clock_eco: no $corner Liberty of $master in $variable" }
  }
  return $found
}

# The mean of the top's registers at each corner, from the sinks' present
# times.
proc ::clock_eco::register_means {} {
  variable all
  variable time
  set registers [lmap term $all {
    if {[[[$term getInst] getMaster] isBlock]} continue
    set term
  }]
  lmap index {0 1} {
    expr {[tcl::mathop::+ {*}[lmap term $registers { lindex $time([$term getName]) $index }]] / double([llength $registers])}
  }
}

# How late a partition's registers stand against the top's, {slow fast} in
# ns, as flat timing would give it.
proc ::clock_eco::partition_late {term means} {
  variable partition_offset
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [plain [$term getName]]] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found core_clk slow] || ![dict exists $found core_clk fast]} {
    error "clock_eco: core_clk does not reach [$term getName] at both corners"
  }
  set model [insertion [[[$term getInst] getMaster] getName]]
  lmap corner {slow fast} mean $means {
    expr {[dict get $found core_clk $corner] * 1e9 + [dict get $model $corner]
      + [dict get $partition_offset $corner] - $mean}
  }
}
proc ::clock_eco::partition_cost {late} {
  variable partition_limit
  expr {max(abs([lindex $late 0]) / [dict get $partition_limit slow], abs([lindex $late 1]) / [dict get $partition_limit fast])}
}
proc ::clock_eco::partition_report {label} {
  set means [register_means]
  set line [format "Partition pins %s: top registers %.3f ns at ss, %.3f at ff;" $label {*}$means]
  foreach term [partition_terms] {
    append line [format "  %s %+.3f %+.3f" [[$term getInst] getName] {*}[partition_late $term $means]]
  }
  puts $line
}

# The cost of the present state for one pin: the balance's cost with every
# sink timed again, plus the pin's own; then the pin's misses and each
# corner's range of the sinks.
proc ::clock_eco::pin_state {term} {
  variable all
  measure $all
  set late [partition_late $term [register_means]]
  list [expr {[cost ranges] + [partition_cost $late]}] $late $ranges
}
# A pin's buffer also changes the load on the tree net that it leaves, and
# so the sinks below that net. The sinks' skew at each corner may not rise
# above the limit less the margin, or rise at all where it was above.
proc ::clock_eco::skew_fits {before after} {
  variable limit
  variable margin
  foreach {corner low high} $after {old_corner old_low old_high} $before {
    set bound [expr {[dict get $limit $corner] - [dict get $margin $corner]}]
    if {$high - $low > max($bound, $old_high - $old_low + 0.001)} { return 0 }
  }
  return 1
}

# The round's parasitics, read again after a partition pin changes nets. A
# pin that leaves a net takes that net's parasitics out of STA, so the
# net's other loads and the new buffer's input are timed with no wire, and
# they stay so when the pin comes back: on run r49's first round, three
# buffers tried and taken back moved u_stripe0's estimate from -0.504 to
# -0.671 ns at ss and the sinks' skew at ss from 0.355 to 0.452 ns, with no
# change to the layout. Read again, the old net keeps its wire to where the
# pin stood, and the new buffer's input is timed at its end (on r49's routed
# top, u_stripe0's pin by 0.290 ns later with a clkbuf_16 at ss, and its
# net's other load as before).
proc ::clock_eco::read_parasitics {} {
  if {[info exists ::spef_read] && $::spef_read} {
    set pairs $::env(ECO_SPEF)
  } elseif {[info exists ::env(ECO_RCX_RULES)] && $::env(ECO_RCX_RULES) ne ""} {
    set pairs {}
    foreach {corner rules} $::env(ECO_RCX_RULES) { lappend pairs $corner $::env(RESULTS_DIR)/eco_$corner.spef }
  } else {
    error "clock_eco: the round's parasitics come from no file that can be read again"
  }
  foreach {corner file} $pairs {
    if {![file exists $file]} { error "clock_eco: $file is missing" }
    read_spef -corner $corner $file
  }
  sta::worst_slack_cmd max
}

# The one load of a net other than dummy loads and antenna diodes, or "".
proc ::clock_eco::only_load {net} {
  set found {}
  foreach term [::clock_taps::loads_of $net] {
    set inst [$term getInst]
    if {[::clock_taps::is_dummy $inst] || [string match *diode* [[$inst getMaster] getName]]} continue
    lappend found $term
  }
  expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

# The next smaller (later) or larger (earlier) master of the cell's family.
proc ::clock_eco::next_master {inst later} {
  regexp {_([0-9]+)$} [[$inst getMaster] getName] - drive
  foreach master [neighbours $inst] {
    regexp {_([0-9]+)$} $master - size
    if {$later ? $size < $drive : $size > $drive} { return $master }
  }
  return ""
}

# Each step tries one change and stops at the first that does not pay.
proc ::clock_eco::aim_partition {term kind} {
  variable all
  variable partition_cell
  variable partition_buffers
  variable partition_steps
  variable gain
  lassign [pin_state $term] best late ranges
  set name [$term getName]
  set added 0
  set changes 0
  for {set step 0} {$step < $partition_steps} {incr step} {
    set early [expr {[lindex $late 0] < 0}]
    set driver [::clock_taps::driver_of [$term getNet]]
    set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    set done 0
    if {$inst ne "" && [::clock_taps::is_buffer $inst] && [only_load [$term getNet]] eq $term} {
      set old [[$inst getMaster] getName]
      set choice [next_master $inst $early]
      if {$choice ne ""} {
        set before [pin_slews $inst]
        swap $inst $choice
        lassign [pin_state $term] now now_late now_ranges
        if {$now < $best - $gain && [slew_fits $inst $before] && [skew_fits $ranges $now_ranges]} {
          puts [format "Partition pin %s: %s %s -> %s, ss %+.3f -> %+.3f ns, ff %+.3f -> %+.3f, cost %.4f -> %.4f" \
            $name [$inst getName] $old $choice [lindex $late 0] [lindex $now_late 0] [lindex $late 1] [lindex $now_late 1] $best $now]
          set best $now
          set late $now_late
          set ranges $now_ranges
          set done 1
        } else {
          puts [format "Partition pin %s: kept %s at %s (%s: ss %+.3f ns, cost %.4f, slew %s, skew %s)" \
            $name [$inst getName] $old $choice [lindex $now_late 0] $now [expr {[slew_fits $inst $before] ? "fits" : "over"}] \
            [expr {[skew_fits $ranges $now_ranges] ? "fits" : "over"}]]
          swap $inst $old
          measure $all
        }
      }
    }
    if {!$done && $early && $added < $partition_buffers} {
      set old_net [$term getNet]
      set before {}
      foreach load [::clock_taps::loads_of $old_net] {
        dict set before [$load getName] [list $load [::clock_taps::slew $load]]
      }
      # insert_buffer appends a number to the name that it is given.
      set wanted [::clock_taps::buffer_pin $term $partition_cell $kind]
      read_parasitics
      set new_net [$term getNet]
      set buffer_inst [[::clock_taps::driver_of $new_net] getInst]
      set buffer [$buffer_inst getName]
      if {$new_net eq $old_net || ![string match ${wanted}* $buffer]} {
        error "clock_eco: no buffer was inserted before $name"
      }
      lassign [pin_state $term] now now_late now_ranges
      if {$now < $best - $gain && [slew_fits $buffer_inst $before] && [skew_fits $ranges $now_ranges]} {
        puts [format "Partition pin %s: new %s (%s), ss %+.3f -> %+.3f ns, ff %+.3f -> %+.3f, cost %.4f -> %.4f" \
          $name $buffer $partition_cell [lindex $late 0] [lindex $now_late 0] [lindex $late 1] [lindex $now_late 1] $best $now]
        set best $now
        set late $now_late
        set ranges $now_ranges
        incr added
        set done 1
      } else {
        puts [format "Partition pin %s: took back %s, ss %+.3f -> %+.3f ns, cost %.4f -> %.4f, slew %s, skew %s" \
          $name $buffer [lindex $late 0] [lindex $now_late 0] $best $now [expr {[slew_fits $buffer_inst $before] ? "fits" : "over"}] \
          [expr {[skew_fits $ranges $now_ranges] ? "fits" : "over"}]]
        ::clock_taps::move $term $old_net
        odb::dbInst_destroy $buffer_inst
        odb::dbNet_destroy $new_net
        read_parasitics
        measure $all
      }
    }
    if {!$done} break
    incr changes
  }
  puts [format "Partition pin %s: ss %+.3f ns, ff %+.3f after %d changes" $name {*}$late $changes]
}

proc ::clock_eco::aim_partitions {} {
  set kind partition
  if {[info exists ::env(ECO_OUTPUT)] && [regexp {_([0-9]+)$} [file tail $::env(ECO_OUTPUT)] - round]} {
    set kind partition_eco$round
  }
  foreach term [partition_terms] { aim_partition $term $kind }
  measure $::clock_eco::all
  report "after the partition pins"
}

set_propagated_clock [all_clocks]
set ::clock_taps::parasitics extracted
set clock_block [ord::get_db_block]
::clock_eco::collect_sinks
::clock_eco::measure $::clock_eco::all
::clock_eco::partition_report "before the round's clock changes"
::clock_eco::mend_tree_slew [list [$clock_block findNet core_clk] [$clock_block findNet port_clk]]
::clock_eco::balance
::clock_eco::partition_report "after the swaps"
::clock_eco::aim_partitions
::clock_eco::partition_report "after the partition pins"
