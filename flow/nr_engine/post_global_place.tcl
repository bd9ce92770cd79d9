source [file join [file dirname [info script]] scan.tcl]

engine_scan_stitch scan_out BUFx2_ASAP7_75t_L
estimate_parasitics -placement
