# CHANNEL ROWS OUT
# The pair channels' rows have their rails and taps now. They are taken out
# until detail_place_pre.tcl restores them, so that global placement, which
# places only over rows, leaves the channels to the capture registers.
source [file join [file dirname [info script]] row.tcl]
set block [ord::get_db_block]
set halo [dbu $::env(SRAM_HALO)]
set srams [row_macros sram]
set saved {}
foreach {west east} [list [lindex $srams 0] [lindex $srams 1] [lindex $srams 2] [lindex $srams 3]] {
  set x1 [expr {[[$west getBBox] xMax] + $halo}]
  set x2 [expr {[[$east getBBox] xMin] - $halo}]
  set y2 [expr {[[$west getBBox] yMax] + $halo}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMax] > $y2} continue
    lappend saved [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
odb::dbStringProperty_create $block capture_rows $saved
puts "Took out [llength $saved] channel rows"
