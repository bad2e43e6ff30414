set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail_now {message} {
  puts "Utilization check could not run: $message"
  puts "Result: FAIL"
  exit 1
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc clip {box core} {
  lassign $box x1 y1 x2 y2
  lassign $core cx1 cy1 cx2 cy2
  return [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]
}

# Area covered by a list of boxes, each part counted once.
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 <= $left && $right <= $x2 && $y1 <= $bottom && $top <= $y2} {
          set area [expr {$area + ($right - $left) * ($top - $bottom)}]
          break
        }
      }
    }
  }
  return $area
}

set level [setting UTILIZATION_LEVEL pixel_stripe]
set odb [setting UTILIZATION_ODB build/$level/results/sky130hd/$level/base/6_final.odb]
set outline [setting UTILIZATION_OUTLINE build/trig_top/outline.mk]
set partition pixel_stripe
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
if {$level ni [list $partition trig_top]} {
  fail_now "UTILIZATION_LEVEL must be $partition or trig_top, not $level"
}
foreach file [list $odb $outline] {
  if {![file exists $file]} { fail_now "$file is missing" }
}

# OUTLINE SETTINGS
set handle [open $outline]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*:?=\s*(\S+)} $line -> name value]} { set outline_value($name) $value }
}
close $handle
foreach name {SRAM_HALO PARTITION_TARGET_UTILIZATION TOP_TARGET_UTILIZATION} {
  if {![info exists outline_value($name)]} { fail_now "$outline has no $name" }
}
set target [expr {$level eq $partition ? $outline_value(PARTITION_TARGET_UTILIZATION) : $outline_value(TOP_TARGET_UTILIZATION)}]
set limit [setting UTILIZATION_LIMIT $target]
set halo $outline_value(SRAM_HALO)

# CELL AREAS
read_db $odb
set block [ord::get_db_block]
set core [box_of [$block getCoreArea]]
lassign $core cx1 cy1 cx2 cy2
set core_area [expr {($cx2 - $cx1) * ($cy2 - $cy1)}]
if {$core_area <= 0} { fail_now "$odb has no core area" }

foreach group {logic tap fill decap} {
  set area($group) 0.0
  set count($group) 0
}
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name eq $partition} {
      lappend partitions [list [microns [[$inst getBBox] xMin]] [$inst getName] [box_of [$inst getBBox]]]
    } elseif {$name eq $sram_master} {
      lappend srams [list [$inst getName] [box_of [$inst getBBox]]]
    } else {
      fail_now "unexpected block [$inst getName] of $name"
    }
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP"} {
    set group tap
  } elseif {$type eq "CORE_SPACER" || [string match *__fill_* $name]} {
    set group fill
  } elseif {[string match *__decap_* $name]} {
    set group decap
  } else {
    set group logic
  }
  set area($group) [expr {$area($group) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr count($group)
}
if {!$count(logic)} { fail_now "$odb holds no standard cells" }

# FREE AREA OF THE TOP
# The core less the partitions, each SRAM with its halo on both sides and
# above it, and the channel between the partitions of a pair, as the outline
# script counts it. Partitions are paired where no SRAM stands between them.
set denominator $core_area
set exclusions {}
if {$level eq "trig_top"} {
  if {[llength $partitions] != 4 || [llength $srams] != 4} {
    fail_now "the top holds [llength $partitions] partitions and [llength $srams] SRAMs, not 4 and 4"
  }
  set partitions [lsort -real -index 0 $partitions]
  foreach entry $partitions {
    lappend exclusions [list partition [lindex $entry 1] [clip [lindex $entry 2] $core]]
  }
  foreach entry $srams {
    lassign [lindex $entry 1] x1 y1 x2 y2
    lappend exclusions [list sram [lindex $entry 0] [clip [list [expr {$x1 - $halo}] $y1 [expr {$x2 + $halo}] [expr {$y2 + $halo}]] $core]]
  }
  for {set i 0} {$i < 3} {incr i} {
    lassign [lindex $partitions $i 2] west_x1 west_y1 west_x2 west_y2
    lassign [lindex $partitions [expr {$i + 1}] 2] east_x1 east_y1 east_x2 east_y2
    set between 0
    foreach entry $srams {
      lassign [lindex $entry 1] x1 y1 x2 y2
      if {$x1 >= $west_x2 && $x2 <= $east_x1} { set between 1 }
    }
    if {$between || $east_x1 <= $west_x2} continue
    set channel [list $west_x2 [expr {max($west_y1, $east_y1)}] $east_x1 [expr {min($west_y2, $east_y2)}]]
    lappend exclusions [list channel "[lindex $partitions $i 1] to [lindex $partitions [expr {$i + 1}] 1]" $channel]
  }
  set excluded [union_area [lmap entry $exclusions { lindex $entry 2 }]]
  set denominator [expr {$core_area - $excluded}]
  if {$denominator <= 0} { fail_now "the exclusions cover the whole core" }
}

# REPORT
set physical [expr {$area(tap) + $area(fill) + $area(decap)}]
set measured [expr {$area(logic) / $denominator}]
puts ""
puts "Utilization of $level from $odb"
puts [format "Core %.2f x %.2f um, %.0f um2" [expr {$cx2 - $cx1}] [expr {$cy2 - $cy1}] $core_area]
if {$level eq "trig_top"} {
  puts ""
  puts [format "%-9s %-28s %12s" excluded item "area um2"]
  foreach entry $exclusions {
    lassign $entry kind name box
    lassign $box x1 y1 x2 y2
    puts [format "%-9s %-28s %12.0f" $kind $name [expr {($x2 - $x1) * ($y2 - $y1)}]]
  }
  puts [format "SRAM halo %.2f um on both sides and above, free area %.0f um2" $halo $denominator]
}
puts ""
puts [format "%-22s %8s %12s %9s" cells count "area um2" share]
foreach group {logic tap decap fill} {
  puts [format "%-22s %8d %12.0f %8.1f%%" $group $count($group) $area($group) [expr {100 * $area($group) / $denominator}]]
}
puts [format "%-22s %8s %12.0f %8.1f%%" "with tap, decap, fill" "" [expr {$area(logic) + $physical}] \
  [expr {100 * ($area(logic) + $physical) / $denominator}]]
puts ""
# The requirements set where utilization starts, so the floorplan with its
# scan flops is judged, within two points of the target, and the final layout
# is only reported.
set stage [setting UTILIZATION_STAGE final]
set tolerance [setting UTILIZATION_TOLERANCE 0.02]
set figure [expr {$level eq "trig_top" ? "density over the free area" : "utilization over the core"}]
if {$stage ne "start"} {
  puts [format "Reported: %s at %s, standard cells without tap, decap and fill, %.1f%%" \
    $figure $stage [expr {100 * $measured}]]
  exit 0
}
puts [format "Checked: %s at the start, standard cells without tap, decap and fill, %.1f%% against %.1f%% within %.1f points" \
  $figure [expr {100 * $measured}] [expr {100 * $limit}] [expr {100 * $tolerance}]]
if {abs($measured - $limit) > $tolerance} {
  puts "Result: FAIL"
  exit 1
}
puts "Result: PASS"
