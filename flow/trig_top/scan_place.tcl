# The capture channels' registers stand where legalization will put them,
# and every other cell is lifted out of the channels, so that the chains are
# ordered by their final places.
source [file join [file dirname [info script]] capture.tcl]
place_capture_channels 1
