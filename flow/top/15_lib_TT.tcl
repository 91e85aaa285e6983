set view_corner TT
source [file join [file dirname [info script]] views.tcl]
