# EDGES AND TRACKS
# Pins sit on met2 tracks (pitch 0.46, offset 0.23) on the south and north
# edges, and on met3 tracks (pitch 0.68, offset 0.34) on the east edge.
global die_width die_height
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc bit_order {pattern} {
  set ports {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : 0}]
    lappend ports [list $bit $name]
  }
  set names {}
  foreach entry [lsort -integer -index 0 $ports] { lappend names [lindex $entry 1] }
  return $names
}

proc on_track {position pitch offset} {
  return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc place_along {names edge from to} {
  global die_width die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set position $from
  foreach name $names {
    switch $edge {
      south { place_pin -pin_name $name -layer met2 -location [list [on_track $position 0.46 0.23] 0.5] -pin_size {0.28 1.0} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer met2 -location [list [on_track $position 0.46 0.23] [expr {$die_height - 0.5}]] -pin_size {0.28 1.0} -force_to_die_boundary }
      east { place_pin -pin_name $name -layer met3 -location [list [expr {$die_width - 0.5}] [on_track $position 0.68 0.34]] -pin_size {1.0 0.3} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# SOUTH: SAMPLES IN LANE ORDER
# Lane 0 is westmost; valid and slot follow the last lane towards the centre.
set south [concat [bit_order dig_sample*] [bit_order dig_valid] [bit_order dig_slot*]]
place_along $south south 10.0 [expr {$die_width - 10.0}]

# EAST: HIT BITS ABOVE THE SRAMS
# The east edge faces the centre in every copy. Its upper part stands above
# the SRAMs' halo, so the inner partition's hits enter the strip over the
# SRAMs directly, and the outer partition's come up the channel of the pair.
set hit_low [expr {[info exists ::env(PARTITION_HIT_LOW)] && $::env(PARTITION_HIT_LOW) ne "" ? $::env(PARTITION_HIT_LOW) : 0.8 * $die_height}]
place_along [lreverse [bit_order hit*]] east $hit_low [expr {$die_height - 10.0}]

# NORTH: CLOCK, RESET, CONFIGURATION AND SCAN
place_along {core_clk} north [expr {$die_width / 2}] [expr {$die_width / 2}]
place_along {core_rst_n} north [expr {$die_width / 2 + 5.0}] [expr {$die_width / 2 + 5.0}]
set north {}
foreach group {cfg_* scan_en scan_in* scan_out*} {
  lappend north {*}[bit_order $group]
}
place_along $north north [expr {0.55 * $die_width}] [expr {0.9 * $die_width}]
