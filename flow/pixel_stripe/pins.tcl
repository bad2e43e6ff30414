# EDGES AND TRACKS
# Pins sit on met2 tracks (pitch 0.46, offset 0.23) on the south and north
# edges.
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
    }
    set position [expr {$position + $step}]
  }
}

# SOUTH: SAMPLES IN LANE ORDER
# Lane 0 is westmost; valid and slot follow the last lane towards the centre.
set south [concat [bit_order dig_sample*] [bit_order dig_valid] [bit_order dig_slot*]]
place_along $south south 10.0 [expr {$die_width - 10.0}]

# NORTH: HIT BITS AT THE CORNER TOWARDS THE CENTRE
# The hit bus leaves straight into the top's north band, which keeps the
# gap beside the SRAM free for the SRAM's own write pins.
set north_east [expr {$die_width - 10.0}]
place_along [lreverse [bit_order hit*]] north [expr {$north_east - 63 * 1.84}] $north_east

# NORTH: CLOCK, RESET, CONFIGURATION AND SCAN
place_along {core_clk} north [expr {$die_width / 2}] [expr {$die_width / 2}]
place_along {core_rst_n} north [expr {$die_width / 2 + 5.0}] [expr {$die_width / 2 + 5.0}]
set north {}
foreach group {cfg_rate_enable cfg_rate_interval* cfg_rate_low* cfg_rate_high* cfg_thr_init* cfg_thr_min* cfg_thr_max* cfg_thr_step* scan_en scan_in* scan_out*} {
  lappend north {*}[bit_order $group]
}
place_along $north north [expr {0.1 * $die_width}] [expr {0.45 * $die_width}]
