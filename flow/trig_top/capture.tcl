# CAPTURE CHANNELS
# The registers that capture an SRAM's dout1 stand in the rows of its pair
# channel beside their pins, so that the half-cycle read is a short wire and
# dout1 drives one flop input. The read port's address and select registers
# join them at the channel's foot, since some of those pins lie on the
# SRAM's south edge and are reached along the strip under it, and the pair's
# read-data mux stands in the channel's middle. Every other cell that global
# placement left in a channel is lifted to the channel's top, where
# legalization puts it in the strip. Global placement is kept out of the
# channels by the blockages of fences.tcl.
source [file join [file dirname [info script]] row.tcl]

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Hard blockages over the channels, from fences.tcl.
proc channel_blockages {x1 y1 x2 y2} {
  set found {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMin] != $x1 || [$box yMin] != $y1 || [$box xMax] != $x2 || [$box yMax] != $y2} continue
    lappend found $blockage
  }
  return $found
}

# With lift set, the channels' blockages go and every other cell in a
# channel is moved to its top.
proc place_capture_channels {lift} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [dbu $::env(SRAM_HALO)]
  set srams [row_macros sram]
  foreach {west east} [list [lindex $srams 0] [lindex $srams 1] [lindex $srams 2] [lindex $srams 3]] {
    set pair [expr {[stripe_index $west] / 2}]
    set x1 [expr {[[$west getBBox] xMax] + $halo}]
    set x2 [expr {[[$east getBBox] xMin] - $halo}]
    set y1 [$core yMin]
    set y2 [expr {[[$west getBBox] yMax] + $halo}]
    set members {}
    set captured 0
    set drivers 0
    foreach sram [list $west $east] {
      set side [expr {$sram eq $west ? $x1 : $x2}]
      foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[string match dout1* $pin]} {
          foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst eq $sram || ![$load isInputSignal]} continue
            set width [[$inst getMaster] getWidth]
            set x [expr {$sram eq $west ? $side : $side - $width}]
            $inst setLocation $x [expr {max($y1, [pin_y $iterm])}]
            lappend members $inst
            incr captured
          }
        } elseif {[string match addr1* $pin] || $pin eq "csb1"} {
          foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {$inst eq $sram || ![$driver isOutputSignal] || $inst in $members} continue
            set width [[$inst getMaster] getWidth]
            set x [expr {$sram eq $west ? $side : $side - $width}]
            $inst setLocation $x [expr {min(max($y1, [pin_y $iterm]), $y1 + [dbu 60])}]
            lappend members $inst
            incr drivers
          }
        }
      }
    }
    set muxes 0
    set middle [expr {($x1 + $x2) / 2}]
    foreach inst [$block getInsts] {
      if {![string match "u_pair$pair/*" [$inst getName]]} continue
      lassign [$inst getLocation] x y
      $inst setLocation $middle [expr {min(max($y, $y1), $y2 - [dbu 20])}]
      lappend members $inst
      incr muxes
    }
    if {$captured != 64 || $drivers == 0 || $muxes == 0} {
      utl::error FLW 9111 "Pair $pair: $captured loads on the SRAMs' dout1 pins, $drivers read-port drivers and $muxes cells of u_pair$pair, where 64 capture registers, their address registers and the mux were expected."
    }

    if {$lift} {
      foreach blockage [channel_blockages $x1 $y1 $x2 $y2] {
        odb::dbBlockage_destroy $blockage
      }
    }
    set lifted 0
    foreach inst [expr {$lift ? [$block getInsts] : {}}] {
      if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || $inst in $members} continue
      lassign [$inst getLocation] x y
      if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
      $inst setLocation $x $y2
      incr lifted
    }
    puts [format "Channel %d: %d capture and %d read-port registers, %d mux cells placed; %d other cells lifted" \
      $pair $captured $drivers $muxes $lifted]
  }
}
