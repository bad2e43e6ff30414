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

# CAPTURE FENCES
# The registers that capture an SRAM's dout1 are fenced into the rows of its
# pair channel, beside the pins, so that the half-cycle read is a short wire
# and dout1 drives one flop input. The read port's address and select
# registers join them, since some of those pins lie on the SRAM's south edge
# and are reached along the strip under it, and so does the pair's read-data
# mux, which halves the nets that leave the channel. Nothing else may be
# placed there.
set srams [row_macros sram]
foreach {west east} [list [lindex $srams 0] [lindex $srams 1] [lindex $srams 2] [lindex $srams 3]] {
  set pair [expr {[stripe_index $west] / 2}]
  set x1 [expr {[[$west getBBox] xMax] + $halo}]
  set x2 [expr {[[$east getBBox] xMin] - $halo}]
  set y2 [expr {[[$west getBBox] yMax] + $halo}]

  set region [odb::dbRegion_create $block capture$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 [$core yMin] $x2 $y2
  set group [odb::dbGroup_create $region capture$pair]

  set count 0
  set drivers 0
  foreach sram [list $west $east] {
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[string match dout1* $pin]} {
        foreach load [$net getITerms] {
          if {[$load getInst] eq $sram || ![$load isInputSignal]} continue
          $group addInst [$load getInst]
          incr count
        }
      } elseif {[string match addr1* $pin] || $pin eq "csb1"} {
        foreach driver [$net getITerms] {
          if {[$driver getInst] eq $sram || ![$driver isOutputSignal]} continue
          if {[[$driver getInst] getGroup] ne "NULL"} continue
          $group addInst [$driver getInst]
          incr drivers
        }
      }
    }
  }
  set muxes 0
  foreach inst [$block getInsts] {
    if {[string match "u_pair$pair/*" [$inst getName]]} {
      $group addInst $inst
      incr muxes
    }
  }
  if {$count != 64 || $drivers == 0 || $muxes == 0} {
    utl::error FLW 9111 "Pair $pair: $count loads on the SRAMs' dout1 pins, $drivers read-port drivers and $muxes cells of u_pair$pair, where 64 capture registers, their address registers and the mux were expected."
  }
  puts [format "Fence capture%d: %d capture and %d read-port registers, %d mux cells in %.2f %.2f %.2f %.2f" $pair $count $drivers $muxes \
    [microns $x1] [microns [$core yMin]] [microns $x2] [microns $y2]]
}
