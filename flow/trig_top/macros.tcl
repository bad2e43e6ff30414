source [file join [file dirname [info script]] row.tcl]
place_row
source [file join [file dirname [info script]] fences.tcl]
