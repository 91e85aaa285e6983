set view_corner FF
source [file join [file dirname [info script]] views.tcl]
