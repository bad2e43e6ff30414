# ROW OF PARTITIONS AND SRAMS
# West to east: bay, P0, channel, P1, gap, S0, pair, S1, centre, S2, pair,
# S3, gap, P2, channel, P3, bay. The east half mirrors the west half about the
# die's centre line, and the centre takes whatever width is left over.

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc stripe_index {inst} {
  regexp {(\d+)} [$inst getName] -> index
  return $index
}

# Partitions and SRAMs are the design's block masters, told apart by name and
# ordered by the stripe number in their instance names.
proc row_macros {kind} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set is_sram [string match sky130_sram_* [$master getName]]
    if {($kind eq "sram") == $is_sram} {
      lappend found [list [stripe_index $inst] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc pin_centre {inst pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc south_edge_pins {inst} {
  set bottom [[$inst getBBox] yMin]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getBBox] eq "NULL"} continue
    if {[[$iterm getBBox] yMin] - $bottom < [dbu 1.5]} { incr count }
  }
  return $count
}

proc place_at {inst orient x y} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc oriented {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
}

proc placed_box {inst box} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set placed [$inst getBBox]
  lassign [oriented $orient 0 0] ax ay
  lassign [oriented $orient [$master getWidth] [$master getHeight]] bx by
  set dx [expr {[$placed xMin] - min($ax, $bx)}]
  set dy [expr {[$placed yMin] - min($ay, $by)}]
  lassign [oriented $orient [$box xMin] [$box yMin]] ax ay
  lassign [oriented $orient [$box xMax] [$box yMax]] bx by
  return [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] \
    [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
}

# Horizontal met4 pieces of the SRAM's supply ring, as {bottom top pin}.
proc ring_segments {inst} {
  set segments {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        lassign [placed_box $inst $box] x1 y1 x2 y2
        if {$x2 - $x1 > $y2 - $y1} { lappend segments [list $y1 $y2 [$mterm getName]] }
      }
    }
  }
  return [lsort -integer -index 0 $segments]
}

# An SRAM stands rotated, with its write pins (din0) towards write_side. Of
# the two such orientations, the one with fewer pins on the south edge wins,
# because that edge faces the die's south strip.
proc place_sram {inst write_side x y} {
  set best ""
  foreach orient {R90 R270 MXR90 MYR90} {
    place_at $inst $orient $x $y
    set box [$inst getBBox]
    set write_x [lindex [pin_centre $inst din0*] 0]
    set side [expr {$write_x < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    if {$side ne $write_side} continue
    set south [south_edge_pins $inst]
    if {$best eq "" || $south < $best_south} {
      set best $orient
      set best_south $south
    }
  }
  place_at $inst $best $x $y

  # Lift the SRAM so that its side pins, which lie on a 0.68 um grid, sit on
  # met3 tracks, and then a track at a time until its lowest ring segment
  # stands clear of the south strip's met5 pair (see pdn.tcl) and its top
  # edge lies 0.8 to 1.5 um above a global-routing cell edge (6.9 um cells
  # from GRT_GRID_ORIGIN, in database units). With
  # the top edge 5.3 um into a cell, the cell's vertical capacity over the
  # SRAM's pins was 0 or 1, and rerouting after the antenna repair failed
  # there (GRT-0232, rehearsal of run r12).
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer met3]]
  set pin_y [expr {round([lindex [pin_centre $inst {din0\[0\]}] 1])}]
  set lowest [expr {[dbu [south_pair_top]] + [dbu $::env(SRAM_STRAP_CLEARANCE)]}]
  foreach track [$tracks getGridY] {
    if {$track < $pin_y} continue
    place_at $inst $best $x [expr {$y + [microns [expr {$track - $pin_y}]]}]
    set top_offset [expr {fmod([microns [[$inst getBBox] yMax]] - [lindex $::env(GRT_GRID_ORIGIN) 1] / 1000.0, 6.9)}]
    if {[lindex [ring_segments $inst] 0 0] >= $lowest && $top_offset >= 0.8 && $top_offset < 1.5} { return }
  }
}

# The south strip's met5 pair: two 1.6 um straps 1.6 um apart from the core's
# bottom edge up, low enough that the upper one lies wholly over the strip's
# met4 straps. Returns the pair's top edge in microns.
proc south_pair_top {} {
  return [expr {[microns [[[ord::get_db_block] getCoreArea] yMin]] + 4.8}]
}

proc place_row {} {
  set block [ord::get_db_block]
  set die_width [microns [[$block getDieArea] xMax]]
  set core_left [microns [[$block getCoreArea] xMin]]
  set grid 0.92
  set halo $::env(SRAM_HALO)
  set south $::env(SOUTH_STRIP)

  set partitions [row_macros partition]
  set srams [row_macros sram]
  if {[llength $partitions] != 4 || [llength $srams] != 4} {
    utl::error FLW 9100 "Expected four partitions and four SRAMs, found [llength $partitions] and [llength $srams]."
  }
  set partition_master [[lindex $partitions 0] getMaster]
  set partition_width [microns [$partition_master getWidth]]
  set sram_width [microns [[[lindex $srams 0] getMaster] getHeight]]

  set bay [snap_up [expr {max($::env(ROW_BAY), $core_left)}] $grid]
  set channel [snap_down $::env(ROW_CHANNEL) $grid]
  set p0 $bay
  set p1 [expr {$p0 + $partition_width + $channel}]
  set s0 [snap_up [expr {$p1 + $partition_width + $::env(ROW_GAP) + $halo}] $grid]
  set s1 [snap_up [expr {$s0 + $sram_width + 2 * $halo + $::env(ROW_PAIR)}] $grid]

  # West half, then the mirror image for the east half. Partitions stand a
  # rail's width above the south strip, clear of its upper rail.
  set lifted [expr {$south + $::env(PARTITION_LIFT)}]
  place_at [lindex $partitions 0] R0 $p0 $lifted
  place_at [lindex $partitions 1] R0 $p1 $lifted
  place_at [lindex $partitions 2] MY [expr {$die_width - $p1 - $partition_width}] $lifted
  place_at [lindex $partitions 3] MY [expr {$die_width - $p0 - $partition_width}] $lifted
  place_sram [lindex $srams 0] west $s0 $south
  place_sram [lindex $srams 1] east $s1 $south
  place_sram [lindex $srams 2] west [expr {$die_width - $s1 - $sram_width}] $south
  place_sram [lindex $srams 3] east [expr {$die_width - $s0 - $sram_width}] $south

  set centre [expr {$die_width - 2 * ($s1 + $sram_width + $halo)}]
  if {$centre < $::env(ROW_CENTRE) - 0.01} {
    utl::error FLW 9105 [format "The row leaves %.2f um for the centre, less than %.2f: the partition (%.2f um wide) does not fit the outline." \
      $centre $::env(ROW_CENTRE) $partition_width]
  }
  foreach inst [concat $partitions $srams] {
    set box [$inst getBBox]
    puts [format "Placed %-28s %-6s at %9.2f %8.2f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
  puts [format "Row: bay %.2f, channel %.2f, centre %.2f um between halos" $bay $channel $centre]
}
