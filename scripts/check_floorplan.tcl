source [file join [file dirname [info script]] .. flow trig_top row.tcl]

set failures 0
set unchecked 0
set open 0

# OPEN ITEMS
# A miss that stands in signoff/pending under the item's key is reported as
# open and does not fail the check.
set pending_keys {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([^#\s]\S*)\s+\S} $line -> key]} { lappend pending_keys $key }
  }
  close $handle
}

proc report {item figure verdict {key ""}} {
  global failures unchecked open pending_keys
  if {$verdict ni {PASS FAIL "NOT CHECKED"}} {
    set verdict [expr {$verdict ? "PASS" : "FAIL"}]
  }
  if {$verdict eq "FAIL" && $key ne "" && [lsearch -exact $pending_keys $key] >= 0} {
    set verdict "OPEN ($key)"
    incr open
  }
  if {$verdict eq "FAIL"} { incr failures }
  if {$verdict eq "NOT CHECKED"} { incr unchecked }
  puts [format "%-44s %-48s %s" $item $figure $verdict]
}

proc area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# INPUTS
# The placed database, the flow's settings (ORFS vars.tcl) and the
# partition's floorplan after scan replacement.
foreach name {CHECK_ODB CHECK_VARS CHECK_PARTITION_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    report "input $name" [expr {[info exists ::env($name)] ? $::env($name) : "unset"}] FAIL
    exit 1
  }
}
source $::env(CHECK_VARS)
set strict [expr {[info exists ::env(CHECK_STRICT)] && $::env(CHECK_STRICT)}]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# SELF-TEST COPY
# With CHECK_TURN set, the first SRAM is turned back to R0 and the database
# written there instead of checked.
if {[info exists ::env(CHECK_TURN)]} {
  set inst [lindex [row_macros sram] 0]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  $inst setPlacementStatus FIRM
  write_db $::env(CHECK_TURN)
  puts "Turned [$inst getName] to R0 in $::env(CHECK_TURN)"
  exit 0
}

set die [$block getDieArea]
set core [$block getCoreArea]
set halo [dbu $::env(SRAM_HALO)]
set partitions [row_macros partition]
set srams [row_macros sram]
puts "Floorplan check of $::env(CHECK_ODB)"
report "macros" "[llength $partitions] partitions, [llength $srams] SRAMs" \
  [expr {[llength $partitions] == 4 && [llength $srams] == 4}]
if {[llength $partitions] != 4 || [llength $srams] != 4} { exit 1 }

# PARTITION UTILIZATION
# The partition's own floorplan, after scan replacement, against its block.
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(CHECK_PARTITION_ODB)
set partition_block [[$partition_db getChip] getBlock]
set cell_area 0.0
foreach inst [$partition_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set partition_area [area [[lindex $partitions 0] getBBox]]
set utilization [expr {$cell_area / $partition_area}]
set target $::env(PARTITION_TARGET_UTILIZATION)
report "partition utilization at start" \
  [format "%.1f%% of %.0f um2 (target %.0f%%)" [expr {100 * $utilization}] $partition_area [expr {100 * $target}]] \
  [expr {$utilization <= $target + 0.005 && $utilization >= $target - 0.05}]

# TOP START DENSITY
# Cell area over the core less the partitions, the SRAMs with their halos
# and the plain channels between partitions.
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set top_area [expr {$top_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set taken 0.0
foreach inst $partitions {
  set taken [expr {$taken + [area [$inst getBBox]]}]
}
foreach inst $srams {
  set box [$inst getBBox]
  set taken [expr {$taken + ([microns [$box getDX]] + 2 * $::env(SRAM_HALO)) * ([microns [$box getDY]] + $::env(SRAM_HALO))}]
}
set channels {}
foreach {west east} $partitions {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  set taken [expr {$taken + [microns [expr {[$east_box xMin] - [$west_box xMax]}]] * [microns [$west_box getDY]]}]
}
set free [expr {[area $core] - $taken}]
set density [expr {$top_area / $free}]
report "top density over its free area" \
  [format "%.1f%% of %.0f um2 (target %.0f%%)" [expr {100 * $density}] $free [expr {100 * $::env(TOP_TARGET_UTILIZATION)}]] \
  [expr {abs($density - $::env(TOP_TARGET_UTILIZATION)) <= 0.02}] floorplan-top-start-density

# KEEP-OUTS
# No cell or row inside an SRAM's halo, a partition or a plain channel.
set keepouts {}
foreach inst $srams {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend keepouts {*}$channels
proc inside {box keepout} {
  lassign $keepout x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}
# On a floorplan the flow has parked its tie cells at the core's corner,
# where global placement moves them from, so only fixed cells are judged there.
set floorplan_only [string match 2_* [file tail $::env(CHECK_ODB)]]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
  if {$floorplan_only && [$inst getPlacementStatus] eq "PLACED"} continue
  foreach keepout $keepouts {
    if {[inside [$inst getBBox] $keepout]} { incr intruders; break }
  }
}
set rows 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[inside [$row getBBox] $keepout]} { incr rows; break }
  }
}
report "cells in halos, partitions and channels" "$intruders cells, $rows rows" [expr {$intruders == 0 && $rows == 0}]

# PIN SIDES
set sides {
  south {dig_sample* dig_valid dig_slot*}
  north {trig_* ro_* core_clk core_rst_n}
  west {port_clk port_rst_n cfg_* ts_sync}
  east {scan_en scan_mode scan_in* scan_out*}
}
proc pin_side {term die} {
  set box [$term getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return none
}
set wrong {}
set count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  incr count
  set expected none
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} { set expected $side }
    }
  }
  if {[pin_side $term $die] ne $expected} { lappend wrong [$term getName] }
}
report "pin sides" "[expr {$count - [llength $wrong]}] of $count on their edge" [expr {[llength $wrong] == 0}]
if {[llength $wrong]} { puts "  wrong side: [lrange $wrong 0 9]" }

# Stripe s's samples lie under partition s.
set stray 0
foreach term [$block getBTerms] {
  if {![regexp {^dig_sample\[(\d+)\]$} [$term getName] -> bit]} continue
  set box [[lindex $partitions [expr {$bit / 80}]] getBBox]
  set x [expr {([[$term getBBox] xMin] + [[$term getBBox] xMax]) / 2}]
  if {$x < [$box xMin] || $x > [$box xMax]} { incr stray }
}
report "samples under their partitions" "$stray of 320 outside" [expr {$stray == 0}]

# The clock and reset pins stand in the centre column, between S1 and S2.
set centre_from [[[lindex $srams 1] getBBox] xMax]
set centre_to [[[lindex $srams 2] getBBox] xMin]
set off_centre {}
foreach name {core_clk core_rst_n} {
  set box [[$block findBTerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x < $centre_from || $x > $centre_to} { lappend off_centre $name }
}
report "core_clk and core_rst_n at the centre" \
  [format "centre column %.1f to %.1f um" [microns $centre_from] [microns $centre_to]] [expr {[llength $off_centre] == 0}]

# ORIENTATIONS
# SRAMs are rotated with their write pins (din0) towards the gaps for S0 and
# S3 and towards the centre for S1 and S2. P2 and P3 are mirrored, so every
# partition's hit pins face the centre.
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
foreach inst $srams side {west east west east} {
  set box [$inst getBBox]
  set write_x [lindex [pin_centre $inst din0*] 0]
  set facing [expr {$write_x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
  if {[$inst getOrient] ni {R90 R270 MXR90 MYR90} || $facing ne $side} {
    lappend wrong "[$inst getName] [$inst getOrient] writes $facing"
  }
}
foreach inst $partitions orient {R0 R0 MY MY} {
  set box [$inst getBBox]
  set hit_x [lindex [pin_centre $inst hit*] 0]
  set inward [expr {($hit_x - ([$box xMin] + [$box xMax]) / 2) * ($die_centre - $hit_x) > 0}]
  if {[$inst getOrient] ne $orient || !$inward} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
report "macro orientations" [expr {[llength $wrong] ? [join $wrong ", "] : "SRAMs rotated, P2 and P3 mirrored"}] \
  [expr {[llength $wrong] == 0}]

# CHANNELS AND CORRIDORS
# Between the partitions of a pair at most 30 um, elsewhere at least the
# outline's widths, measured between macro edges and halos.
proc gap {west east} {
  return [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}
lassign $partitions p0 p1 p2 p3
lassign $srams s0 s1 s2 s3
set channel [expr {max([gap $p0 $p1], [gap $p2 $p3])}]
report "channels between partitions" [format "%.2f um (at most 30)" $channel] [expr {$channel <= 30.0}]
set corridors [list \
  bay [expr {min([microns [expr {[[$p0 getBBox] xMin] - [$die xMin]}]], [microns [expr {[$die xMax] - [[$p3 getBBox] xMax]}]])}] $::env(ROW_BAY) \
  gap [expr {min([gap $p1 $s0], [gap $s3 $p2]) - $::env(SRAM_HALO)}] $::env(ROW_GAP) \
  pair [expr {min([gap $s0 $s1], [gap $s2 $s3]) - 2 * $::env(SRAM_HALO)}] $::env(ROW_PAIR) \
  centre [expr {[gap $s1 $s2] - 2 * $::env(SRAM_HALO)}] $::env(ROW_CENTRE)]
foreach {name width least} $corridors {
  report "$name width" [format "%.2f um (at least %.2f)" $width $least] [expr {$width >= $least - 0.01}]
}

# SRAM RING STRAPS
# Every horizontal met4 segment of an SRAM ring lies under a met5 strap of its
# net that covers its whole length.
proc covered {net x1 y1 x2 y2} {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {[$wire xMin] <= $x1 && [$wire xMax] >= $x2 && [$wire yMin] < $y2 && [$wire yMax] > $y1} {
        return [expr {min([$wire yMax], $y2) - max([$wire yMin], $y1)}]
      }
    }
  }
  return 0
}
set segments 0
set bare 0
foreach inst $srams {
  set box [$inst getBBox]
  foreach segment [ring_segments $inst] {
    lassign $segment y1 y2 pin
    incr segments
    set overlap [covered [[$inst findITerm $pin] getNet] [$box xMin] $y1 [$box xMax] $y2]
    if {$overlap < [dbu 1.6]} { incr bare }
  }
}
report "SRAM ring segments under met5 straps" "$bare of $segments not covered" [expr {$segments == 16 && $bare == 0}]

# ROUTING LAYERS
# Signals stop at met4: the flow's setting, the pins, the partitions' signal
# pins and any signal wire.
set top_level [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
set high 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
  }
}
foreach inst $partitions {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high }
      }
    }
  }
}
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high
      break
    }
  }
}
report "signal layers" "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), $high shapes above met4" \
  [expr {$::env(MAX_ROUTING_LAYER) eq "met4" && $high == 0}]

# SCAN CHAINS
# Each scan_in bit leads, flop by flop through the scan inputs (SCD), to the
# scan_out bit of the same index, or into and out of one partition's chain.
# Every chain has one clock.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach input {CLK A GATE} {
        set pin [[$term getInst] findITerm $input]
        if {$pin ne "NULL"} { set next [$pin getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

# The next stage of a chain from a net: a flop's scan input, a partition's
# scan input, or a scan_out port, looked for through the port and repair
# buffers that the flow puts in between.
proc next_stage {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 200 && [llength $nets]} {incr depth} {
    set buffered {}
    foreach net $nets {
      foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} { return [list port [$term getName]] }
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SCD"} { return [list flop $inst] }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { return [list partition $term] }
        if {[$term isInputSignal] && [regexp {__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend buffered [$output getNet] }
          }
        }
      }
    }
    set nets $buffered
  }
  return {}
}

proc follow {net} {
  set clocks {}
  set length 0
  for {set guard 0} {$guard < 100000} {incr guard} {
    lassign [next_stage $net] kind stage
    switch $kind {
      port { return [list $stage $length [lsort -unique $clocks]] }
      partition {
        set inst [$stage getInst]
        set pin [[$stage getMTerm] getName]
        lappend clocks "[$inst getName]/$pin"
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      flop {
        incr length
        lappend clocks [clock_port $stage]
        set net "NULL"
        foreach output {Q Q_N} {
          set q [$stage findITerm $output]
          if {$q ne "NULL" && [$q getNet] ne "NULL"} { set net [$q getNet]; break }
        }
      }
      default { return [list "" $length [lsort -unique $clocks]] }
    }
    if {$net eq "NULL"} { return [list "" $length [lsort -unique $clocks]] }
  }
  return [list "" $length {}]
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL"} continue
  incr scan_flops
  if {[$scd getNet] ne "NULL"} { incr stitched }
}
set chain_ports [llength [lsearch -all -glob [lmap term [$block getBTerms] { $term getName }] scan_in*]]
if {$stitched == 0} {
  report "scan chains" "not checked: chains not stitched ($scan_flops scan flops)" [expr {$strict ? "FAIL" : "NOT CHECKED"}]
} else {
  set good 0
  foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
    lassign [follow [$term getNet]] end length clocks
    set domains [lsearch -all -inline -not -glob $clocks *scan_in*]
    set ok [expr {$end eq "scan_out\[$index\]" && [llength $domains] <= 1 && ($length > 0 || [llength $clocks] == 1)}]
    if {$ok} { incr good } else { puts "  chain $index: ends at '$end', $length top flops, clocks {$clocks}" }
  }
  report "scan chains" "$good of $chain_ports whole, one clock each ($stitched of $scan_flops top flops stitched)" \
    [expr {$good == $chain_ports && $stitched == $scan_flops}]
}

puts [expr {$failures ? "FAILED: $failures items" : "PASSED, $open items open, $unchecked items not checked"}]
exit [expr {$failures ? 1 : 0}]
