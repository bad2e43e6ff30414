# The capture channels' registers stand where legalization will put them, so
# that the chains are ordered by their final places. The channels'
# blockages stay for global placement.
source [file join [file dirname [info script]] capture.tcl]
place_capture_channels 0
