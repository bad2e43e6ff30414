# MATCHER FENCES
# Each stripe's matcher is fenced into the upper half of the strip above its
# own SRAM. Left free, the placer gathered all four matchers in the middle of
# the strip, and the nets between them and their stripe buffers overflowed
# the strip's cuts. The lower half stays free for the stripe buffer and the
# SRAM's write logic.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [dbu $::env(SRAM_HALO)]

foreach sram [row_macros sram] {
  set index [stripe_index $sram]
  set box [$sram getBBox]
  set strip_bottom [expr {[$box yMax] + $halo}]
  set bottom [expr {($strip_bottom + [$core yMax]) / 2}]
  set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / [dbu 2.72]) * [dbu 2.72]}]

  set region [odb::dbRegion_create $block matcher$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$box xMin] - $halo}] $bottom [expr {[$box xMax] + $halo}] [$core yMax]
  set group [odb::dbGroup_create $region matcher$index]

  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_matcher$index/*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 9110 "No cells of u_matcher$index found for its fence."
  }
  puts [format "Fence matcher%d: %d cells in %.2f %.2f %.2f %.2f" $index $count \
    [microns [expr {[$box xMin] - $halo}]] [microns $bottom] [microns [expr {[$box xMax] + $halo}]] [microns [$core yMax]]]
}

# COLUMNS
# Every column between the blocks of the row carries wires only. Cells left
# in the pair channels and gaps (capture and read-address registers, readout
# entries) had nets to other columns at their own height, which global
# routing could only take straight across the SRAMs, since no track crosses
# an SRAM and the way round runs 1.3 mm through the band. A soft blockage
# keeps the placer out of each column below the band, so all top cells stand
# in the band and each column's nets run straight up.
set blocks {}
foreach inst [concat [row_macros partition] [row_macros sram]] {
  set box [$inst getBBox]
  set margin [expr {[string match sky130_sram_* [[$inst getMaster] getName]] ? $halo : 0}]
  lappend blocks [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
}
set blocks [lsort -integer -index 0 $blocks]
set sram_box [[lindex [row_macros sram] 0] getBBox]
set top [expr {[$sram_box yMax] + $halo}]
for {set i 0} {$i < [llength $blocks] - 1} {incr i} {
  set west [lindex $blocks $i 1]
  set east [lindex $blocks [expr {$i + 1}] 0]
  if {$east <= $west} continue
  set blockage [odb::dbBlockage_create $block $west [$core yMin] $east $top]
  $blockage setSoft
  puts [format "Soft blockage in the column at %.2f to %.2f um, up to %.2f um" \
    [microns $west] [microns $east] [microns $top]]
}
