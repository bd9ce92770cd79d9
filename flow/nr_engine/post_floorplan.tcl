source [file join [file dirname [info script]] .. common scan.tcl]

scan_swap scan_en
