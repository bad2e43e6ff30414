source [file join [file dirname [info script]] row.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Signals stop at met4, so met5 carries power only and its straps are the
# block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57

# SRAM RING STRAPS
# Rotated, an SRAM's ring has horizontal met4 segments at its north and south
# ends, a pair at each, which only met5 straps laid along them can reach. The
# SRAMs stand at one height, so each pair gets a pair of straps across the
# die. These are defined ahead of the regular straps, so that pdngen drops a
# regular strap that comes too close rather than a ring strap.
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set core_height [expr {[[$block getCoreArea] yMax] - $core_bottom}]
set sram [lindex [row_macros sram] 0]
set segments [ring_segments $sram]
foreach inst [row_macros sram] {
  if {[lmap segment [ring_segments $inst] { lrange $segment 0 1 }] ne [lmap segment $segments { lrange $segment 0 1 }]} {
    utl::error FLW 9110 "SRAM [$inst getName] does not stand at the height of [$sram getName]."
  }
}
foreach pair [list [lrange $segments 0 1] [lrange $segments end-1 end]] {
  lassign $pair first second
  lassign $first first_bottom first_top first_pin
  lassign $second second_bottom second_top second_pin
  set nets [list [[[$sram findITerm $first_pin] getNet] getName] [[[$sram findITerm $second_pin] getNet] getName]]
  add_pdn_stripe -grid top -layer met5 -nets $nets -width [microns [expr {$first_top - $first_bottom}]] \
    -spacing [microns [expr {$second_bottom - $first_top}]] \
    -offset [microns [expr {($first_bottom + $first_top) / 2 - $core_bottom}]] \
    -pitch [microns [expr {2 * $core_height}]]
}

# SOUTH STRIP STRAPS
# Under the partitions the strip's met4 straps end at the partitions' met4
# obstruction, so the strip gets a met5 pair of its own (see south_pair_top).
add_pdn_stripe -grid top -layer met5 -nets {VSS VDD} -width 1.6 -spacing 1.6 \
  -offset [expr {[south_pair_top] - 4.0 - [microns $core_bottom]}] -pitch [microns [expr {2 * $core_height}]]

# REGULAR STRAPS
# Defined last, so that pdngen drops those that come too close to the
# straps above.
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# PARTITIONS
# Their met4 straps are their supply pins, joined from the met5 straps above.
set partition_masters [lsort -unique [lmap inst [row_macros partition] { [$inst getMaster] getName }]]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_masters -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}

# SRAMS
# The halo keeps the top's met4 straps off the SRAMs' pin edges.
set sram_masters [lsort -unique [lmap inst [row_macros sram] { [$inst getMaster] getName }]]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
  -halo $::env(SRAM_HALO) -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
