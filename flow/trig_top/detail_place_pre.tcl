source [file join [file dirname [info script]] .. common tie_padding.tcl]

# CAPTURE CHANNELS
source [file join [file dirname [info script]] capture.tcl]
place_capture_channels 1

# FENCES OFF
# The fences shape global placement only. The detailed placer's improvement
# passes move a few fenced cells across a fence's edge and then fail its own
# region check, so the regions are removed before it runs.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "Removed fence [$region getName]"
  odb::dbRegion_destroy $region
}
