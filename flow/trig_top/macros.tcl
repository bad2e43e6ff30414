source [file join [file dirname [info script]] row.tcl]
place_row
