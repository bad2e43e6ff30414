# SRAM PIN-EDGE TRACKS
# The rotated SRAMs' met4 pins are horizontal stubs, 0.38 um tall and
# 1.06 um deep, along their east and west edges, each centred on a met3
# track. The macro's met3 and met4 obstructions start 0.62 um inside each
# edge. The router reaches a macro pin only at access points on the pin
# layer's tracks or half-tracks within the pin (its pin access found a via
# access point on no macro pin), and the SRAM's width (416.54 um) is not a
# multiple of the met4 pitch (0.92 um), so with the kit's tracks the points
# lay on the edge itself, 0.24 um or 0.46 um inside. On the routed top of
# run r17 that gave 294 router violations, all at these edges: a met4 wire
# meeting the pin at its edge overlaps it by 0.15 um only (NS Metal), a via3
# onto the pin 0.46 um inside meets the met3 obstruction, and met4 wires
# against the layer's direction into the pin end within 0.4 um of the met4
# obstruction, the spacing that the router keeps beside wide metal.
#
# So, before detailed routing, the met4 tracks within 1.2 um of each pin
# edge are taken out and one track is put 0.13 um inside each edge. A via3
# onto the pin there keeps its met3 pad 0.30 um from the met3 obstruction,
# and its met4 pad lies over the pin. Global routing keeps the kit's tracks.
# Routed from r17's global routes on four threads (run r22): 75 violations
# after eleven passes (64 at the pin edges, all met4 spacing of wires run
# into the pins), against 289 with the kit's tracks; a track 0.15 um inside
# with the kit's tracks left gave 289, with those within 1.2 um cleared 291.
set block [ord::get_db_block]
set met4 [[ord::get_db_tech] findLayer met4]
set grid [$block findTrackGrid $met4]
if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
  error "SRAM pin-edge tracks: met4 has [$grid getNumGridPatternsX] x patterns, expected the kit's one"
}
lassign [$grid getGridPatternX 0] origin count step
set y_pattern [$grid getGridPatternY 0]
set keep [ord::microns_to_dbu 1.2]
set inset [ord::microns_to_dbu 0.13]
set edges {}
foreach inst [$block getInsts] {
  if {![string match sky130_sram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend edges [$box xMin] [$box xMax]
}
if {[llength $edges] != 8} {
  error "SRAM pin-edge tracks: found [expr {[llength $edges] / 2}] SRAMs, expected 4"
}
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $met4]
$grid addGridPatternY {*}$y_pattern
set last [expr {$origin + ($count - 1) * $step}]
set start $origin
set edges [lsort -integer $edges]
foreach edge $edges {
  set n [expr {($edge - $keep - $start) / $step + 1}]
  if {$n > 0} { $grid addGridPatternX $start $n $step }
  set start [expr {$origin + (($edge + $keep - $origin + $step - 1) / $step) * $step}]
}
set n [expr {($last - $start) / $step + 1}]
if {$n > 0} { $grid addGridPatternX $start $n $step }
foreach {west east} $edges {
  $grid addGridPatternX [expr {$west + $inset}] 1 $step
  $grid addGridPatternX [expr {$east - $inset}] 1 $step
}
puts "SRAM pin-edge tracks: met4 tracks within 1.2 um of [llength $edges] edges replaced by one 0.13 um inside each"
