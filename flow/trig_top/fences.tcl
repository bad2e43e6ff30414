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
