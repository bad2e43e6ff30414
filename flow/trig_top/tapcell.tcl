# KEEP-OUTS
# Rows stop a halo short of every SRAM edge and of each partition's west, east
# and north edges. Under the partitions they run on, since the south strip
# holds the sample buffers, but under the SRAMs the strip is left to the
# routes to their south pins. Between the partitions of a pair there are no
# rows at all. Row pieces shorter than the tap distance would get no tap, so
# they are dropped.
#
# The columns between the blocks get no rows below the band either, so they
# carry wires only, except for the pair channels' capture registers. Cells
# left free in the pair channels and gaps had nets to other columns at their
# own height, which global routing could only take straight across the SRAMs
# (run r06), and soft blockages there made global placement diverge
# (GPL-0305).
source [file join [file dirname [info script]] row.tcl]

set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set halo [dbu $::env(SRAM_HALO)]
set tap_distance 14
set keepouts {}

foreach inst [row_macros sram] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] $core_bottom \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set partitions [row_macros partition]
foreach inst $partitions {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [$box yMin] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

foreach {west east} [list [lindex $partitions 0] [lindex $partitions 1] [lindex $partitions 2] [lindex $partitions 3]] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  lappend keepouts [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
}

# Columns: the gaps between the blocks' keep-outs, up to the top of the
# SRAMs' halo. The two pair channels keep their rows for the read-data
# capture registers, which fences.tcl reserves them for.
set srams [row_macros sram]
set sram_top [expr {[[[lindex $srams 0] getBBox] yMax] + $halo}]
set pair_channels {}
foreach {west east} [list [lindex $srams 0] [lindex $srams 1] [lindex $srams 2] [lindex $srams 3]] {
  lappend pair_channels [expr {[[$west getBBox] xMax] + $halo}]
}
set spans {}
foreach box $keepouts {
  lappend spans [list [lindex $box 0] [lindex $box 2]]
}
set reach -1
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x1 x2
  if {$reach >= 0 && $x1 > $reach && $reach ni $pair_channels} {
    lappend keepouts [list $reach $core_bottom $x1 $sram_top]
  }
  set reach [expr {max($reach, $x2)}]
}

proc subtract {intervals from to} {
  set result {}
  foreach interval $intervals {
    lassign $interval start end
    if {$to <= $start || $from >= $end} {
      lappend result $interval
      continue
    }
    if {$from > $start} { lappend result [list $start $from] }
    if {$to < $end} { lappend result [list $to $end] }
  }
  return $result
}

set removed 0
set created 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [$box yMin]
  set top [$box yMax]
  set intervals [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {$y1 < $top && $y2 > $bottom} {
      set intervals [subtract $intervals $x1 $x2]
    }
  }
  if {$intervals eq [list [list [$box xMin] [$box xMax]]]} continue

  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set origin [lindex [$row getOrigin] 0]
  odb::dbRow_destroy $row
  incr removed
  set piece 0
  foreach interval $intervals {
    lassign $interval start end
    set start [expr {$origin + int(ceil(($start - $origin) / double($site_width))) * $site_width}]
    set sites [expr {($end - $start) / $site_width}]
    if {$sites * $site_width < [dbu $tap_distance]} continue
    odb::dbRow_create $block ${name}_$piece $site $start $bottom $orient HORIZONTAL $sites $site_width
    incr piece
    incr created
  }
}
puts "Rows cut: $removed rows replaced by $created pieces"

# TAPS
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 0 -halo_width_y 0
