# CHANNEL ROWS OUT
# The pair channels' rows have their rails and taps now. They are taken out
# until global_place_post.tcl restores them, so that global placement, which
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

# SOUTH EDGE PIN ACCESS
# The strip's met4 straps reach its upper rail, 0.44 um under the
# partitions' south edge, by a via stack whose met2 and met3 pads are 1.54 um
# wide. Where a strap stands at one of the partitions' sample pins, the only
# way into that met2 pin, from below, passes the pad closer than met2's
# spacing: 29 of the 256 pins ended in met2 shorts or spacing markers after
# detailed routing (run r16). Those stacks are removed; the strap keeps the
# stacks on the strip's lower rails, and the upper rail keeps those of the
# other straps.
set reach [dbu 0.5]
set removed 0
foreach partition [row_macros partition] {
  set edge [[$partition getBBox] yMin]
  set pins {}
  foreach iterm [$partition getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMin] == $edge} { lappend pins [list [$box xMin] [$box xMax]] }
  }
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box yMax] > $edge || [$box yMin] < $edge - [dbu 1.0]} continue
        if {![$box isVia] && [[$box getTechLayer] getName] ni {met2 met3}} continue
        foreach pin $pins {
          lassign $pin x1 x2
          if {[$box xMin] < $x2 + $reach && [$box xMax] > $x1 - $reach} {
            odb::dbSBox_destroy $box
            incr removed
            break
          }
        }
      }
    }
  }
}
puts "Removed $removed via-stack shapes under the partitions' south-edge pins"
