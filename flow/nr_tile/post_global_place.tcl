source [file join [file dirname [info script]] .. common scan.tcl]

# Scan buffers in the flops' Vt, the platform's first
set vt ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^SDFH.*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    break
  }
}

scan_stitch scan_in scan_out BUFx2_ASAP7_75t_$vt
estimate_parasitics -placement
