# CLOCK TAPS
# Procedures that move clock pins between the nets of the built core_clk
# tree, for cts_post.tcl on the placement's parasitics and for
# global_route_post.tcl on the global route's. The arrivals need the
# sign-off command's clock procedures (/opt/signoff/sdc.tcl).
namespace eval ::clock_taps {
  variable corner slow
  variable parasitics placement  ;# or global_routing, inside an incremental route
  variable tolerance 0.08        ;# ns, a branch's mean against the free registers'
  variable reach 400.0           ;# um, from a gate to the driver of its new net
  variable late_reach 1000.0     ;# um, for a branch more than late_branch late
  variable late_branch 0.2       ;# ns
  variable sink_reach 150.0      ;# um, from a register to the driver of its new net
  variable fanout_limit 24
  variable slew_limit 0.22       ;# ns at ss, on any load of a net that is tapped
  variable sink_slew_limit 0.175 ;# ns at ss, under 0.15 at tt after global routing
  variable block_slew_limit 0.22 ;# ns at ss, on a block's clock pin and the buffers beside it
  variable buffer_slew_limit 0.22 ;# ns at ss, on a tree buffer of a net that a gate joins
  variable tree_slew_limit 0.22  ;# ns at ss, on every pin of the tree after the moves
  variable buffer_cell sky130_fd_sc_hd__clkbuf_16
  variable passes 16
  variable delay_cell sky130_fd_sc_hd__clkbuf_2
  variable delay_limit 4         ;# buffers added before one gate, leaf or block pin
  variable block_delay_cell sky130_fd_sc_hd__clkbuf_16
  variable buffers 0
  variable removed {}
  variable tried {}
}

# NETLIST WALKS
proc ::clock_taps::is_buffer {inst} {
  regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$} [[$inst getMaster] getName]
}
proc ::clock_taps::is_gate {inst} { string match *dlclkp* [[$inst getMaster] getName] }
proc ::clock_taps::is_dummy {inst} { string match clkload* [$inst getName] }

proc ::clock_taps::output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return $term }
  }
  return ""
}
proc ::clock_taps::input_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} { return $term }
  }
  return ""
}
proc ::clock_taps::driver_of {net} {
  foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
  return ""
}
proc ::clock_taps::loads_of {net} {
  set loads {}
  foreach term [$net getITerms] { if {[$term isInputSignal]} { lappend loads $term } }
  return $loads
}

# The tree's nets below a net as far as the next clock gates, those gates,
# and the register clock pins on the way.
proc ::clock_taps::walk {root} {
  set nets {}
  set gates {}
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach term [loads_of $net] {
      set inst [$term getInst]
      if {[is_dummy $inst]} continue
      if {[is_gate $inst]} {
        if {[[$term getMTerm] getName] eq "CLK"} { lappend gates $inst }
      } elseif {[is_buffer $inst] && [output_of $inst] ne ""} {
        lappend queue [[output_of $inst] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks $term
      }
    }
  }
  list $nets $gates $sinks
}

# TIMING
# Arrivals are taken as sign-off takes them, midway between early and late
# at the pin's active edge: the rise at registers, gates, buffers and the
# partitions, the fall at the SRAMs' clock pins. On run r39's layout the
# rise reached u_buffer2's clk0 at 5.775 ns at ss and the fall at 5.235, after
# a chain of the tree builder's delay buffers with edges up to 0.71 ns slow,
# so an aim by the rise put that pin 0.4 ns early by the clock report's rule.
proc ::clock_taps::arrival {iterm} {
  variable corner
  set pin [get_pins [$iterm getName]]
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  set found [::clock_arrival::at_vertex $vertex [expr {$edge eq "" ? "rise" : $edge}]]
  if {![dict exists $found core_clk $corner]} { return "" }
  expr {[dict get $found core_clk $corner] * 1e9}
}
proc ::clock_taps::slew {iterm} {
  set value [get_property [get_pins [$iterm getName]] slew_max]
  expr {$value eq "" ? 0.0 : $value}
}
proc ::clock_taps::mean {values} {
  set values [lsearch -all -inline -not $values {}]
  if {![llength $values]} { return "" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc ::clock_taps::worst_slew {net} {
  tcl::mathfunc::max 0.0 {*}[lmap term [loads_of $net] { slew $term }]
}
# SLEW ON BLOCK MOVES
# A tree buffer that a move leaves without loads is removed by the move's
# prune, so it does not count.
proc ::clock_taps::is_dead {inst} {
  if {![is_buffer $inst] || [output_of $inst] eq ""} { return 0 }
  foreach term [loads_of [[output_of $inst] getNet]] {
    if {![is_dummy [$term getInst]]} { return 0 }
  }
  return 1
}
# Register and gate clock pins, held to slew_limit.
proc ::clock_taps::worst_register_slew {net} {
  set values {0.0}
  foreach term [loads_of $net] {
    set inst [$term getInst]
    if {![[$inst getMaster] isBlock] && ![is_buffer $inst]} { lappend values [slew $term] }
  }
  tcl::mathfunc::max {*}$values
}
# A net that a gate joins: its register and gate pins within slew_limit,
# its tree buffers within buffer_slew_limit.
proc ::clock_taps::slew_fits {net} {
  variable slew_limit
  variable buffer_slew_limit
  set registers 0.0
  set buffers 0.0
  foreach term [loads_of $net] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || [is_dead $inst]} continue
    if {[is_buffer $inst]} {
      set buffers [expr {max($buffers, [slew $term])}]
    } else {
      set registers [expr {max($registers, [slew $term])}]
    }
  }
  expr {$registers <= $slew_limit && $buffers <= $buffer_slew_limit}
}
# Block pins and the tree buffers beside them, held to block_slew_limit.
proc ::clock_taps::worst_block_slew {net} {
  set values {0.0}
  foreach term [loads_of $net] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || ([is_buffer $inst] && ![is_dead $inst])} { lappend values [slew $term] }
  }
  tcl::mathfunc::max {*}$values
}
proc ::clock_taps::branch_late {gate target} {
  lassign [walk [[$gate findITerm GCLK] getNet]] - - gated
  expr {[mean [lmap term $gated { arrival $term }]] - $target}
}
# On the global route the moved nets are routed again before they are
# timed, and the route stays incremental for the next moves.
proc ::clock_taps::update {} {
  variable parasitics
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
  }
  if {$parasitics ne "extracted"} { estimate_parasitics -$parasitics }
  sta::worst_slack_cmd max
}

# EDITS
proc ::clock_taps::distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {(abs($inst_x - $x) + abs($inst_y - $y)) / 1000.0}
}
proc ::clock_taps::move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A tree buffer that is left with dummy loads only is removed, and so on up
# the tree.
proc ::clock_taps::prune {net} {
  variable removed
  while {$net ne "NULL" && ![dict exists $removed $net]} {
    foreach term [loads_of $net] { if {![is_dummy [$term getInst]]} return }
    set driver [driver_of $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} return
    foreach term [loads_of $net] { odb::dbInst_destroy [$term getInst] }
    set input [[input_of $inst] getNet]
    puts "Removed [$inst getName]"
    odb::dbInst_destroy $inst
    dict set removed $net 1
    odb::dbNet_destroy $net
    set net $input
  }
}

# The driven tree nets under the fanout limit that pass the slew test, each
# with the mean arrival at its loads.
proc ::clock_taps::candidate_nets {nets fits} {
  variable fanout_limit
  set candidates {}
  foreach net $nets {
    if {[driver_of $net] eq ""} continue
    set loads [loads_of $net]
    if {[llength $loads] >= $fanout_limit} continue
    set end [mean [lmap term $loads { arrival $term }]]
    if {$end ne "" && [$fits $net]} { lappend candidates $net $end }
  }
  return $candidates
}
proc ::clock_taps::register_slew_fits {net} {
  variable slew_limit
  expr {[worst_register_slew $net] <= $slew_limit}
}

# One pass over the gates: each late or early branch is moved to the net that
# should bring it nearest the target, all moves are timed together, and those
# that missed or spoilt a slew are taken back and not tried again. A branch
# more than late_branch late may reach further for an earlier net: within
# 400 um, u_matcher2's branch stayed 0.312 ns late and u_buffer2's four
# 0.164 to 0.275 ns late on run r38's global route, and with 1000 um for
# those a trial on r38's placement took the latest branch to 0.183 ns.
proc ::clock_taps::retap_gates {root} {
  variable tolerance
  variable reach
  variable late_reach
  variable late_branch
  variable fanout_limit
  variable slew_limit
  variable removed
  variable tried
  lassign [walk $root] nets gates sinks
  set target [mean [lmap term $sinks { arrival $term }]]

  set candidates [candidate_nets $nets slew_fits]

  # A net takes one new gate a pass, so that gates of the same block do not
  # all join the best net together, spoil its slew and lose it for good.
  set moves {}
  set joined {}
  set worst 0.0
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    set late [branch_late $gate $target]
    if {abs($late) <= $tolerance} continue
    set worst [expr {max($worst, abs($late))}]
    set want [expr {[arrival $clock] - $late}]
    lassign [$gate getLocation] x y
    set best ""
    set best_error [expr {abs($late) - 0.05}]
    foreach {net end} $candidates {
      if {[dict exists $removed $net] || $net eq [$clock getNet] || [dict exists $tried $gate $net]} continue
      if {[dict exists $joined $net]} continue
      if {[distance [[driver_of $net] getInst] $x $y] > ($late > $late_branch ? $late_reach : $reach)} continue
      set error [expr {abs($end - $want)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      dict set tried $gate $best 1
      dict set joined $best 1
      lappend moves $gate $clock [$clock getNet] $best $late
      move $clock $best
    }
  }
  update

  set kept {}
  set taken_back {}
  foreach {gate clock old net late} $moves {
    set now [branch_late $gate $target]
    if {abs($now) < abs($late) - 0.03 && [slew_fits $net]} {
      puts [format "Moved %s from %s to %s, branch %+.3f -> %+.3f ns" [$gate getName] [$old getName] [$net getName] $late $now]
      lappend kept $old
    } else {
      lappend taken_back $clock $old
    }
  }
  foreach {clock old} $taken_back { move $clock $old }
  foreach old $kept { prune $old }
  update
  puts [format "Gate pass: target %.3f ns, worst branch %.3f ns, %d of %d moves kept" \
    $target $worst [llength $kept] [expr {[llength $moves] / 5}]]
  llength $moves
}

# Each gate's branch against the free registers' mean, for the log.
proc ::clock_taps::report_branches {root} {
  lassign [walk $root] - gates sinks
  set target [mean [lmap term $sinks { arrival $term }]]
  set worst 0.0
  foreach gate $gates {
    set late [branch_late $gate $target]
    set worst [expr {max($worst, abs($late))}]
    puts [format "Branch %-45s %+.3f ns" [$gate getName] $late]
  }
  puts [format "Branches: target %.3f ns, worst %.3f ns off" $target $worst]
}

# A buffer at a clock pin's cell that drives that pin alone.
proc ::clock_taps::buffer_pin {iterm cell kind} {
  variable buffers
  incr buffers
  # A block's origin stands hundreds of um from its clock pin, so a buffer
  # for a block pin goes beside the pin.
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [pin_location $iterm] x y
  } else {
    lassign [[$iterm getInst] getLocation] x y
  }
  set name clkbuf_${kind}_${buffers}_core_clk
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL" || [$block findNet clknet_${kind}_${buffers}_core_clk] ne "NULL"} {
    error "clock_taps: $name or its net is taken"
  }
  insert_buffer -load_pins [get_pins [$iterm getName]] -buffer_cell $cell \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name $name -net_name clknet_${kind}_${buffers}_core_clk
  return $name
}

# EARLY BRANCHES
# A gate whose branch is still early after the passes, with no later net
# within reach, gets buffers before its clock pin, one at a time, while each
# brings the branch nearer the free registers' mean.
proc ::clock_taps::delay_early_gates {root} {
  variable delay_cell
  lassign [walk $root] - gates sinks
  set target [mean [lmap term $sinks { arrival $term }]]
  foreach gate $gates {
    delay_while_early [$gate findITerm CLK] $delay_cell delay [list branch_late $gate $target] register_pin_fits
  }
}
proc ::clock_taps::register_pin_fits {iterm} {
  variable slew_limit
  expr {[slew $iterm] <= $slew_limit}
}

# BLOCK CLOCK PINS
# A block's clock pin is judged by where its own registers see the clock: a
# partition's pin arrival plus the insertion delay of its timing model, an
# SRAM's read clock clk1 by the registers that capture its dout1.
proc ::clock_taps::pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The model's max_clock_tree_path for a rising clock, from the slow Liberty
# of the partition that the flow loads.
proc ::clock_taps::model_insertion {master} {
  foreach lib $::env(SLOW_MACRO_LIBS) {
    if {[file tail $lib] ne "${master}_slow.lib"} continue
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
      return $value
    }
    error "clock_taps: $lib has no max_clock_tree_path"
  }
  error "clock_taps: no slow Liberty of $master in SLOW_MACRO_LIBS"
}

# Every register clock pin of the tree, free or behind a gate.
proc ::clock_taps::all_sinks {root} {
  lassign [walk $root] - gates sinks
  set found {}
  foreach term $sinks { dict set found [$term getName] $term }
  foreach gate $gates {
    lassign [walk [[$gate findITerm GCLK] getNet]] - - gated
    foreach term $gated { dict set found [$term getName] $term }
  }
  return $found
}

# The registers that the pins feed, directly or through up to eight levels of
# logic, found by the clock report's rule (the report keeps its own code, so
# that it checks the flow's taps rather than repeating them).
proc ::clock_taps::capture_sinks {pins registers} {
  set found {}
  set seen {}
  set frontier $pins
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach pin $frontier {
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set clocked 0
        foreach term [$inst getITerms] {
          if {[dict exists $registers [$term getName]]} {
            lappend found $term
            set clocked 1
          }
        }
        if {!$clocked && ![[$inst getMaster] isBlock]} {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} { lappend next $term }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Each block clock pin that misses its wanted arrival by more than the
# tolerance moves to the tree net whose arrival is nearest the wanted one,
# within reach of the pin, and stays there if the miss shrinks and no slew is
# spoilt. The registers on the net are held to mend_slew's limit: a trial
# that held them to slew_limit hung u_buffer1's clk0 on a leaf whose 20
# registers then went over mend_slew's limit and each got a buffer, since no
# other net of their arrival stood within reach.
# Each block clock pin with the arrival that it wants and the reason. A
# partition's registers and an SRAM's write clock clk0 are aimed at the mean
# of all the top's registers, free and gated, which is the clock report's
# rule for a partition's arrival and the middle of the skew that it counts
# over all sinks. Run r38 aimed the partitions at the free registers' mean
# (5.468 ns at ss on its global route), while the report's mean of all
# registers came out 0.1 ns later, so every partition was early by 0.105 to
# 0.270 ns; its clk0 pins were not aimed at all, and stood from 5.336 to
# 6.146 ns at ss, the latest sink of the top.
proc ::clock_taps::block_pins {root} {
  lassign [walk $root] nets - -
  set registers [all_sinks $root]
  set target [mean [lmap term [dict values $registers] { arrival $term }]]
  set pins {}
  foreach net $nets {
    foreach term [loads_of $net] {
      set inst [$term getInst]
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      set pin [[$term getMTerm] getName]
      if {[string match sky130_sram_* [$master getName]]} {
        if {$pin eq "clk0"} {
          lappend pins $term $target "the mean of all registers"
          continue
        }
        if {$pin ne "clk1"} continue
        set dout {}
        foreach other [$inst getITerms] {
          if {[string match dout1* [[$other getMTerm] getName]]} { lappend dout $other }
        }
        set captures [capture_sinks $dout $registers]
        if {![llength $captures]} { error "clock_taps: no capture register for [$inst getName]/dout1" }
        lappend pins $term [mean [lmap capture $captures { arrival $capture }]] "its capture registers"
      } else {
        lappend pins $term [expr {$target - [model_insertion [$master getName]]}] "the mean of all registers less the model's insertion"
      }
    }
  }
  return $pins
}

proc ::clock_taps::retap_blocks {root} {
  variable tolerance
  variable reach
  variable fanout_limit
  variable sink_slew_limit
  variable block_slew_limit
  variable removed
  lassign [walk $root] nets - -
  set pins [block_pins $root]

  set candidates [candidate_nets $nets register_slew_fits]

  set kept 0
  foreach {term want reason} $pins {
    set name [$term getName]
    set late [expr {[arrival $term] - $want}]
    puts [format "Block pin %s: %.3f ns wanted (%s), %+.3f ns off" $name $want $reason $late]
    if {abs($late) <= $tolerance} continue
    lassign [pin_location $term] x y
    set old [$term getNet]
    set ranked {}
    foreach {net end} $candidates {
      if {[dict exists $removed $net] || $net eq $old} continue
      lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
      if {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0 > $reach} continue
      lappend ranked [list [expr {abs($end - $want)}] $net]
    }
    set done 0
    foreach choice [lrange [lsort -real -index 0 $ranked] 0 2] {
      set net [lindex $choice 1]
      move $term $net
      update
      set now [expr {[arrival $term] - $want}]
      if {abs($now) < abs($late) - 0.03 && [worst_register_slew $net] <= $sink_slew_limit
          && [worst_block_slew $net] <= $block_slew_limit} {
        puts [format "Moved %s from %s to %s, %+.3f -> %+.3f ns" $name [$old getName] [$net getName] $late $now]
        prune $old
        update
        incr kept
        set done 1
        break
      }
      move $term $old
      update
    }
    if {!$done} { puts "Kept $name on [$old getName]: no tree net within reach brings it nearer" }
  }
  puts "Block pass: $kept of [expr {[llength $pins] / 3}] block clock pins moved"
}

# EARLY BLOCK PINS AND LEAVES
# A buffer inserted at a pin by buffer_pin is kept while it brings the pin
# nearer its wanted arrival and spoils no slew, and is taken back otherwise.
# It returns 1 if the buffer was kept.
proc ::clock_taps::try_delay {iterm cell kind late_of fits} {
  set old [$iterm getNet]
  set old_slew [worst_slew $old]
  set late [{*}$late_of]
  buffer_pin $iterm $cell $kind
  update
  set now [{*}$late_of]
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$net eq $old || $driver eq ""} { error "clock_taps: no buffer was inserted before [$iterm getName]" }
  set buffer [$driver getInst]
  set old_fits [expr {[slew_fits $old] || [worst_slew $old] <= $old_slew + 0.005}]
  if {abs($now) < abs($late) - 0.03 && [{*}$fits $iterm] && $old_fits} {
    puts [format "Delayed %s by %s, %+.3f -> %+.3f ns" [$iterm getName] [$buffer getName] $late $now]
    return 1
  }
  puts [format "Took back %s before %s: %+.3f -> %+.3f ns, pin slew %.3f ns" \
    [$buffer getName] [$iterm getName] $late $now [slew $iterm]]
  move $iterm $old
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  update
  return 0
}
# Buffers go in before the pin, up to delay_limit, while it stays early by
# more than the tolerance and each buffer is kept.
proc ::clock_taps::delay_while_early {iterm cell kind late_of fits} {
  variable tolerance
  variable delay_limit
  for {set count 0} {$count < $delay_limit} {incr count} {
    if {[{*}$late_of] >= -$tolerance} break
    if {![try_delay $iterm $cell $kind $late_of $fits]} break
  }
}
proc ::clock_taps::block_pin_fits {iterm} {
  variable block_slew_limit
  expr {[slew $iterm] <= $block_slew_limit}
}
proc ::clock_taps::buffer_input_fits {iterm} {
  variable buffer_slew_limit
  expr {[slew $iterm] <= $buffer_slew_limit}
}
proc ::clock_taps::pin_late {iterm want} {
  expr {[arrival $iterm] - $want}
}
proc ::clock_taps::leaf_late {registers target} {
  expr {[mean [lmap term $registers { arrival $term }]] - $target}
}

# A block pin still early after the block pass, with no later net within
# reach, gets buffers before it, one at a time. On run r38's global route
# u_stripe3's pin stood 0.332 ns early with no later tree net within reach.
proc ::clock_taps::delay_early_blocks {root} {
  variable block_delay_cell
  foreach {term want reason} [block_pins $root] {
    delay_while_early $term $block_delay_cell block [list pin_late $term $want] block_pin_fits
  }
}

# A leaf of the free registers' tree whose registers arrive early gets
# buffers before its driver, one at a time. On run r38's layout the free
# registers beside the west SRAMs stood at 5.22 to 5.41 ns at ss against a
# free-register mean near 5.6 ns. Leaves that also drive a gate, a block or
# another buffer are left alone, since the passes aim those by their own
# arrivals.
proc ::clock_taps::delay_early_leaves {root} {
  variable delay_cell
  lassign [walk $root] nets - sinks
  set target [mean [lmap term $sinks { arrival $term }]]
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
    set registers {}
    set mixed 0
    foreach term [loads_of $net] {
      set inst [$term getInst]
      if {[is_dummy $inst]} continue
      if {[is_gate $inst] || [is_buffer $inst] || [[$inst getMaster] isBlock]} {
        set mixed 1
        break
      }
      lappend registers $term
    }
    if {$mixed || ![llength $registers]} continue
    delay_while_early [input_of [$driver getInst]] $delay_cell early [list leaf_late $registers $target] buffer_input_fits
  }
}

# A register far from its net's driver is moved to a nearer net of its own
# branch whose arrival is within the tolerance of its own, or else gets a
# buffer beside it. Without the arrival test, a trial of the leaf delays
# moved registers onto the nets between a delay buffer and its leaf, and onto
# the macro tree's leaves, up to 1.3 ns earlier than their own.
proc ::clock_taps::mend_slew {root} {
  variable tolerance
  variable sink_slew_limit
  variable sink_reach
  variable fanout_limit
  variable buffer_cell
  lassign [walk $root] nets gates sinks
  set branches [list $nets $sinks]
  foreach gate $gates {
    lassign [walk [[$gate findITerm GCLK] getNet]] gated_nets - gated
    lappend branches $gated_nets $gated
  }
  foreach {branch_nets branch_sinks} $branches {
    foreach sink $branch_sinks {
      set before [slew $sink]
      if {$before <= $sink_slew_limit} continue
      set was [arrival $sink]
      set inst [$sink getInst]
      lassign [$inst getLocation] x y
      set old [$sink getNet]
      set ranked {}
      foreach net $branch_nets {
        set driver [driver_of $net]
        if {$net eq $old || $driver eq ""} continue
        set far [distance [$driver getInst] $x $y]
        if {$far > $sink_reach || [llength [loads_of $net]] >= $fanout_limit} continue
        set end [mean [lmap term [loads_of $net] { arrival $term }]]
        if {$end eq "" || abs($end - $was) > $tolerance} continue
        lappend ranked [list $far $net]
      }
      set done 0
      foreach choice [lrange [lsort -real -index 0 $ranked] 0 2] {
        set net [lindex $choice 1]
        move $sink $net
        update
        if {[slew $sink] <= $sink_slew_limit && abs([arrival $sink] - $was) <= $tolerance} {
          puts [format "Moved %s from %s to %s, slew %.3f -> %.3f ns" [$inst getName] [$old getName] [$net getName] $before [slew $sink]]
          set done 1
          break
        }
        move $sink $old
        update
      }
      if {!$done} {
        set name [buffer_pin $sink $buffer_cell slew]
        update
        puts [format "Buffered %s by %s, slew %.3f -> %.3f ns" [$inst getName] $name $before [slew $sink]]
      }
    }
  }
}

# TREE SLEW
# The SDC holds every pin of the clock network to 0.24 ns, and the moves
# above hold the pins that they change. A net of either clock's tree with any
# pin above tree_slew_limit gets its driver's next larger master, as long as
# that lowers the net's worst pin, and the tree is walked from the roots
# again while a driver changes, since a larger master loads the net above it.
proc ::clock_taps::tree_nets {root} {
  lassign [walk $root] nets gates -
  set seen {}
  while {[llength $gates]} {
    set gates [lassign $gates gate]
    if {[dict exists $seen [$gate getName]]} continue
    dict set seen [$gate getName] 1
    lassign [walk [[$gate findITerm GCLK] getNet]] gated_nets gated_gates -
    lappend nets {*}$gated_nets
    lappend gates {*}$gated_gates
  }
  return $nets
}
proc ::clock_taps::larger_master {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master - family drive]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {![regexp "^${family}_(\[0-9\]+)\$" $name - size] || [get_property $cell dont_use]} continue
    if {$size > $drive && ($best eq "" || $size < [lindex $best 1])} { set best [list $name $size] }
  }
  lindex $best 0
}
proc ::clock_taps::resize {inst master} {
  replace_cell [lindex [get_cells [string map {\\ ""} [$inst getName]]] 0] [lindex [get_lib_cells */$master] 0]
}
proc ::clock_taps::mend_tree_slew {roots} {
  variable tree_slew_limit
  for {set pass 1} {$pass <= 4} {incr pass} {
    set changed 0
    set left {}
    foreach root $roots {
      foreach net [tree_nets $root] {
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set worst [worst_slew $net]
        while {$worst > $tree_slew_limit} {
          set larger [larger_master $inst]
          if {$larger eq ""} break
          set old [[$inst getMaster] getName]
          resize $inst $larger
          update
          set now [worst_slew $net]
          if {$now >= $worst - 0.001} {
            resize $inst $old
            update
            break
          }
          puts [format "Tree slew: %s %s -> %s, worst pin of %s %.3f -> %.3f ns" \
            [$inst getName] $old $larger [$net getName] $worst $now]
          set worst $now
          incr changed
        }
        if {$worst > $tree_slew_limit} { lappend left [list [$net getName] $worst] }
      }
    }
    if {!$changed} break
  }
  foreach entry $left {
    puts [format "Tree slew: %s left at %.3f ns, above %.3f" {*}$entry $tree_slew_limit]
  }
  return [llength $left]
}

# CLOCK PORTS
# The constraints drive each clock port from a buf_2, which reached the
# tree's root buffers 646 um away at 1.16 ns (port_clk) and 235 um away at
# 0.55 ns (core_clk) at ss. A buffer at the pin, and repeaters on the single
# wire from it to the root while that wire is slow, delay every sink of the
# clock alike and so leave its skew as it is.
proc ::clock_taps::buffer_port {name cell} {
  variable tree_slew_limit
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set box [[lindex [$net getBTerms] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -net [get_nets $name] -buffer_cell $cell -location [list $x $y] \
    -buffer_name clkbuf_port_$name -net_name clknet_port_$name
  update
  set port_net [[$block findBTerm $name] getNet]
  set net [[output_of [[lindex [loads_of $port_net] 0] getInst]] getNet]
  for {set count 1} {$count <= 4} {incr count} {
    set loads [loads_of $net]
    set worst [worst_slew $net]
    puts [format "Clock port %s: net %s, %d loads, worst pin %.3f ns" $name [$net getName] [llength $loads] $worst]
    if {[llength $loads] != 1 || $worst <= $tree_slew_limit} break
    lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
    lassign [load_location [lindex $loads 0]] load_x load_y
    set driver [[driver_of $net] getInst]
    insert_buffer -net [get_nets [string map {\\ ""} [$net getName]]] -buffer_cell $cell \
      -location [list [expr {($driver_x + $load_x) / 2000.0}] [expr {($driver_y + $load_y) / 2000.0}]] \
      -buffer_name clkbuf_port_${name}_$count -net_name clknet_port_${name}_$count
    update
    set net [[output_of [[lindex [loads_of [[output_of $driver] getNet]] 0] getInst]] getNet]
  }
}
proc ::clock_taps::load_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} { return [pin_location $iterm] }
  [$iterm getInst] getLocation
}
