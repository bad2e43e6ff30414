# ROUGH PLACEMENT
# With every pin fixed at the floorplan the flow skips this placement, and the
# chains are ordered by location, so place the cells here. Only the tie cells
# have a place yet.
set block [ord::get_db_block]
set placed 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[$inst isPlaced]} { incr placed }
}
if {2 * $placed < $cells} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}
if {[info exists ::env(SCAN_PLACE_TCL)]} {
  source $::env(SCAN_PLACE_TCL)
}

# SCAN FLOPS BY CLOCK PORT
# SCAN_CHAINS pairs each clock port with the indices of its chains, for
# example "core_clk {0 1 2 3}". A flop's clock is traced back through clock
# gates and buffers to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] { return [$term getName] }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL"} { set next [$pin getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

set chain_map $::env(SCAN_CHAINS)
set band [expr {4 * 2.72 * [$block getDbUnitsPerMicron]}]
foreach clock [dict keys $chain_map] {
  set flops($clock) {}
}

# COLUMNS BESIDE THE MACROS
# Flops below the lowest macro top stand in narrow columns, and no track
# crosses a macro, so each column's flops form one segment that runs down
# its west half and back up its east half, entering and leaving at the
# column's top. The segment takes the place of one flop in the bands above.
set column_top 0
set macro_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column_top [expr {$macro_edges eq {} ? [$box yMax] : min($column_top, [$box yMax])}]
  lappend macro_edges [$box xMin] [$box xMax]
}
set macro_edges [lsort -integer -unique $macro_edges]

proc column_of {x edges} {
  set column 0
  foreach edge $edges {
    if {$x >= $edge} { incr column }
  }
  return $column
}

foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_port $inst]
  if {![dict exists $chain_map $clock]} {
    utl::error FLW 9001 "Scan flop [$inst getName] is clocked from '$clock', which SCAN_CHAINS does not name."
  }
  lassign [$inst getLocation] x y
  if {$y < $column_top} {
    lappend columns($clock,[column_of $x $macro_edges]) [list $x $y $inst]
    continue
  }
  set row [expr {int($y / $band)}]
  lappend flops($clock) [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

foreach key [array names columns] {
  lassign [split $key ,] clock column
  set members $columns($key)
  set xs [lmap member $members { lindex $member 0 }]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set down {}
  set up {}
  foreach member $members {
    lassign $member x y inst
    if {$x <= $middle} { lappend down [list $y $inst] } else { lappend up [list $y $inst] }
  }
  set segment {}
  foreach entry [lsort -integer -decreasing -index 0 $down] { lappend segment [lindex $entry 1] }
  foreach entry [lsort -integer -increasing -index 0 $up] { lappend segment [lindex $entry 1] }
  set row [expr {int($column_top / $band)}]
  lappend flops($clock) [list $row [expr {$row % 2 ? -$middle : $middle}] $segment]
  puts [format "Scan column %s of %s: %d flops in one segment" $column $clock [llength $segment]]
}

# CHAIN ENDS
# A chain must not end on a synchronizer's first stage (SCAN_NOT_LAST), so the
# last flop that is not one moves to the end.
set not_last [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]
proc ends_badly {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# STITCHING
proc output_net {inst block} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

foreach clock [dict keys $chain_map] {
  set indices [dict get $chain_map $clock]
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $flops($clock)]] {
    lappend ordered {*}[lindex $entry 2]
  }
  set count [llength $ordered]
  set chains [llength $indices]
  for {set c 0} {$c < $chains} {incr c} {
    set index [lindex $indices $c]
    set first [expr {$c * $count / $chains}]
    set last [expr {($c + 1) * $count / $chains - 1}]
    set chain [lrange $ordered $first $last]
    if {[ends_badly [lindex $chain end] $not_last]} {
      for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
        if {![ends_badly [lindex $chain $k] $not_last]} {
          set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
          break
        }
      }
    }

    set in_term [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set out_term [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      utl::error FLW 9002 "Chain $index has no ports $::env(SCAN_IN_PORT)\[$index\] and $::env(SCAN_OUT_PORT)\[$index\]."
    }
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$index\]"]
      $in_term connect $in_net
    }

    set previous $in_net
    foreach inst $chain {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst $block]
    }

    # The RTL ties scan_out low; drop the tie and drive the port from the chain.
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} {
      foreach term [$old_net getITerms] {
        set driver [$term getInst]
        $term disconnect
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && ![$other isSpecial] && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old_net
    }
    $out_term connect $previous
    puts "Scan chain $index on $clock: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}
