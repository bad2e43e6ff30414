source [file join [file dirname [info script]] .. common tie_padding.tcl]

# FENCES OFF
# The fences shape global placement only. The detailed placer's improvement
# passes move a few fenced cells across a fence's edge and then fail its own
# region check, so the regions are removed before it runs. Global placement
# lets other cells into an exclusive region, so those in a capture channel
# are first lifted to the channel's top, where legalization puts them in the
# strip.
foreach region [[ord::get_db_block] getRegions] {
  if {![string match capture* [$region getName]]} continue
  set box [lindex [$region getBoundaries] 0]
  set lifted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    $inst setLocation $x [$box yMax]
    incr lifted
  }
  puts "Lifted $lifted cells out of [$region getName]"
}
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Removed fence [$region getName]"
  odb::dbRegion_destroy $region
}
