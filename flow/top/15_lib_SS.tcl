set view_corner SS
source [file join [file dirname [info script]] views.tcl]
