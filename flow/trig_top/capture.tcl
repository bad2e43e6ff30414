# CAPTURE CHANNELS
# The registers that capture an SRAM's dout1 stand in the rows of its pair
# channel beside their pins, so that the half-cycle read is a short wire and
# dout1 drives one flop input. The read port's address and select registers
# join them at the channel's foot, since some of those pins lie on the
# SRAM's south edge and are reached along the strip under it, and the pair's
# read-data mux stands in the channel's middle. They are placed right after
# global placement, before the resizer buffers their nets. Every other cell
# that global placement left in a channel is lifted to the channel's top,
# where legalization puts it in the strip. Global placement is kept out of
# the channels by taking their rows out while it runs: a fence this narrow
# made it diverge (GPL-0307), and so did hard blockages (GPL-0305).
source [file join [file dirname [info script]] row.tcl]

proc pin_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows of the pair channels, which pdn_post.tcl takes out once their rails
# are drawn, so that global placement leaves the channels to these
# registers. They are restored after it.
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

# Buffers that global placement's timing repair put on the nets of the
# channels' cells, followed through buffer chains. They stand where those
# cells stood before they were moved into the channel, up to 500 um away
# (u_readout/place3191 on pair_data[29], run r27), so they are removed and
# the resizer buffers the nets again from the cells' new places.
# The search keeps to data pins and to nets of at most 40 pins, so that the
# reset, scan-enable and clock trees, which global placement buffered too,
# stay as they are.
proc channel_buffers {members} {
  set todo {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK SCE RESET_B SET_B GATE}} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend todo $net }
    }
  }
  set seen [dict create]
  set buffers [dict create]
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getITerms]] > 40 || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![regexp {(^|/)place[0-9]+$} $name] || ![string match *buf* [[$inst getMaster] getName]]} continue
      if {[dict exists $buffers $name]} continue
      dict set buffers $name $inst
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} { lappend todo $next }
      }
    }
  }
  return [dict keys $buffers]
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

    if {$lift} {
      set buffers [channel_buffers $members]
      # The buffers are taken out by hand, each one's loads moved to its
      # input net, because remove_buffers reported 3,021 buffers removed
      # for a list of 65 (trial of run r28).
      foreach name $buffers {
        set buffer [$block findInst $name]
        set input ""
        set output ""
        foreach iterm [$buffer getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
          if {[$iterm isInputSignal]} { set input [$iterm getNet] }
          if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$input eq "" || $output eq "" || [llength [$output getBTerms]] > 0} {
          utl::error FLW 9112 "Pair $pair: placement buffer $name cannot be taken out."
        }
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] eq $buffer} continue
          $iterm disconnect
          $iterm connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
      puts "Channel $pair: removed [llength $buffers] placement buffers on its cells' nets"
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
