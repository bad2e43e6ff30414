# REPORT_STAGE names another placement result, such as 3_4_place_resized.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb 3_place.sdc
source [file join [file dirname [info script]] row.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
lassign [row_macros partition] p0 p1 p2 p3
lassign [row_macros sram] s0 s1 s2 s3
set core [$block getCoreArea]
set strip_bottom [expr {[[$s0 getBBox] yMax] + [dbu $::env(SRAM_HALO)]}]

# TIMING
# Setup at the slow corner, hold at the fast one.
puts "TIMING"
foreach {name limit} {slow max fast min} {
  set scene [sta::find_scene $name]
  puts [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $name $limit \
    [expr {1e9 * [sta::worst_slack_scene $scene $limit]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $limit]}]]
}
report_checks -path_delay max -scenes slow -format end -group_path_count 10

# CUTS
# Nets whose pins lie on both sides of a vertical line, counted above the
# SRAMs (the strip) and beside them. The strip's mouths are its west and east
# ends, above the gaps; the S1/centre cut is S1's east edge.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set cuts [list \
  "west mouth (P1 east edge)" [[$p1 getBBox] xMax] \
  "S0/pair cut" [[$s0 getBBox] xMax] \
  "S1/centre cut" [[$s1 getBBox] xMax] \
  "centre/S2 cut" [[$s2 getBBox] xMin] \
  "east mouth (P2 west edge)" [[$p2 getBBox] xMin]]
# A net's bus is its name without bit indices, traced back through buffers
# and inverters to the net that the logic drives. Nets that synthesis named
# are counted by the module of their driver.
proc net_bus {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  regsub -all {\\?\[\d+\\?\]} [$net getName] {} bus
  if {[regexp {^(.*/)?(_\d+_|net\d+)$} $bus]} {
    set module "top"
    if {$driver ne ""} { regexp {^(.*)/[^/]+$} [[$driver getInst] getName] -> module }
    set bus "$module (internal)"
  }
  return $bus
}

set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
  lappend spans [concat [net_span $net] [list [net_bus $net]]]
}

# A line through the strip is crossed on met3 (0.68 um pitch, 80% usable
# after the flow's adjustment), met1 being taken by the cells' own wiring.
set strip_height [microns [expr {[$core yMax] - $strip_bottom}]]
set capacity [expr {int($strip_height / 0.68 * 0.8)}]
puts "\nCUTS (strip from [format %.1f [microns $strip_bottom]] um, $strip_height um tall, about $capacity met3 tracks)"
puts [format "%-28s %10s %10s %10s" cut strip beside total]
foreach {name x} $cuts {
  set above 0
  set below 0
  foreach span $spans {
    lassign $span x1 x2 y1 y2 bus
    if {$x1 >= $x || $x2 <= $x} continue
    if {$y2 >= $strip_bottom} { incr above } else { incr below }
    dict incr buses($name) $bus
  }
  puts [format "%-28s %10d %10d %10d" $name $above $below [expr {$above + $below}]]
}

# The same cuts by bus, widest first.
foreach {name x} $cuts {
  puts "\n$name, by bus"
  if {![info exists buses($name)]} continue
  set rows {}
  dict for {bus count} $buses($name) { lappend rows [list $bus $count] }
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 24] {
    puts [format "  %-44s %5d" {*}$row]
  }
}

# CONGESTION
# Global routing with the flow's layer settings, congestion allowed, so that
# the overflow is reported rather than repaired.
puts "\nCONGESTION"
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/placement_congestion.rpt
