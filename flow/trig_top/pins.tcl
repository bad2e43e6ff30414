# The samples' pins stand under the partition pins they feed, so the
# partitions are placed first.
source [file join [file dirname [info script]] row.tcl]
place_row

# EDGES
# North and south pins are on met2, east and west pins on met3, each on its
# layer's tracks and at least two tracks apart. A pin is 1 um long and
# placed by its centre.
proc edge_grid {edge} {
  set layer [expr {$edge in {north south} ? "met2" : "met3"}]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  return [list $layer [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}] [llength $tracks]]
}

proc slot_free {edge index spacing} {
  for {set near [expr {1 - $spacing}]} {$near < $spacing} {incr near} {
    if {[info exists ::pin_slot($edge,[expr {$index + $near}])]} { return 0 }
  }
  return 1
}

proc place_on_edge {name edge position {spacing 2}} {
  lassign [edge_grid $edge] layer origin step count
  set die [[ord::get_db_block] getDieArea]
  set index [expr {round(($position - $origin) / double($step))}]
  for {set offset 0} {$offset < $count} {incr offset} {
    foreach slot [list [expr {$index + $offset}] [expr {$index - $offset}]] {
      if {$slot < 4 || $slot >= $count - 4 || ![slot_free $edge $slot $spacing]} continue
      set ::pin_slot($edge,$slot) $name
      set track [microns [expr {$origin + $slot * $step}]]
      switch $edge {
        south { set location [list $track [expr {[microns [$die yMin]] + 0.5}]] }
        north { set location [list $track [expr {[microns [$die yMax]] - 0.5}]] }
        west  { set location [list [expr {[microns [$die xMin]] + 0.5}] $track] }
        east  { set location [list [expr {[microns [$die xMax]] - 0.5}] $track] }
      }
      set size [expr {$edge in {north south} ? {0.28 1.0} : {1.0 0.3}}]
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
      return
    }
  }
  utl::error FLW 9101 "No free track for pin $name on the $edge edge."
}

proc ports {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {![string match $pattern $name]} continue
    set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
    lappend found [list $bit $name]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# A group of pins centred on a position, a given number of tracks apart.
proc place_group {names edge centre pitch} {
  lassign [edge_grid $edge] layer origin step
  set first [expr {$centre - ([llength $names] - 1) / 2.0 * $pitch * $step}]
  set index 0
  foreach name $names {
    place_on_edge $name $edge [expr {$first + $index * $pitch * $step}] [expr {min($pitch, 2)}]
    incr index
  }
}

proc partition_pin_x {term} {
  set net [$term getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  utl::error FLW 9102 "Port [$term getName] reaches no partition pin."
}

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

# SOUTH: SAMPLES UNDER THEIR PARTITIONS
foreach name [ports dig_sample*] {
  place_on_edge $name south [partition_pin_x [$block findBTerm $name]]
}
place_group [concat [ports dig_valid] [ports dig_slot*]] south $centre_x 4

# NORTH: READOUT AND TRIGGER AT THE CENTRE
set trigger [concat [ports trig_valid] [ports trig_class*] [ports trig_position*] [ports trig_timestamp*]]
set readout [concat [ports ro_valid] [ports ro_ready] [ports ro_data*]]
place_group [concat [lreverse $trigger] [ports core_clk] [ports core_rst_n] $readout] north $centre_x 4

# WEST AND EAST: REGISTER PORT AND SCAN IN THE NORTH REGION
# Both edges' pins fit beside the north region, where their logic is placed,
# at one track apart if two do not fit.
set region_top [expr {[$die yMax] - [dbu 2.72]}]
set region_bottom [expr {[$die yMax] - [dbu $::env(NORTH_REGION)]}]
set region_centre [expr {($region_top + $region_bottom) / 2}]
set west {}
foreach pattern {port_clk port_rst_n cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* ts_sync} {
  lappend west {*}[ports $pattern]
}
set east {}
foreach pattern {scan_en scan_mode scan_in* scan_out*} {
  lappend east {*}[ports $pattern]
}
foreach {edge names} [list west $west east $east] {
  lassign [edge_grid $edge] layer origin step
  set pitch [expr {[llength $names] * 2 * $step < $region_top - $region_bottom ? 2 : 1}]
  place_group $names $edge $region_centre $pitch
}

# Every port must have been placed above.
set placed {}
foreach slot [array names ::pin_slot] {
  lappend placed $::pin_slot($slot)
}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
    utl::error FLW 9103 "Port [$term getName] has no place in the pin plan."
  }
}
