# CAPTURE CHANNELS
# The registers that capture an SRAM's dout1 stand in the rows of its pair
# channel beside their pins, so that the half-cycle read is a short wire and
# dout1 drives one flop input. The read port's address and select registers
# join them at the channel's foot, since some of those pins lie on the
# SRAM's south edge and are reached along the strip under it, and the pair's
# read-data mux stands in the channel's middle. Every other cell that global
# placement left in a channel is lifted to the channel's top, where
# legalization puts it in the strip. Global placement is kept out of the
# channels by taking their rows out while it runs: a fence this narrow made
# it diverge (GPL-0307), and so did hard blockages (GPL-0305).
source [file join [file dirname [info script]] row.tcl]

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows of the pair channels, which pdn_post.tcl takes out once their rails
# are drawn, so that global placement leaves the channels to these
# registers. They are restored before legalization.
proc restore_channel_rows {} {
  set block [ord::get_db_block]
  set saved [odb::dbStringProperty_find $block capture_rows]
  if {$saved eq "NULL"} return
  set rows [$saved getValue]
  foreach row $rows {
    lassign $row name site x y orient sites spacing
    foreach lib [[ord::get_db] getLibs] {
      set found [$lib findSite $site]
      if {$found ne "NULL"} break
    }
    odb::dbRow_create $block $name $found $x $y $orient HORIZONTAL $sites $spacing
  }
  odb::dbProperty_destroy $saved
  puts "Restored [llength $rows] channel rows"
}

# With lift set, the channels' rows come back and every other cell in a
# channel is moved to its top.
proc place_capture_channels {lift} {
  if {$lift} { restore_channel_rows }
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
