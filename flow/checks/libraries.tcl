# ASAP7 standard cell Liberty files of one corner (SS, TT or FF), the releases that the flow reads

proc asap7_libraries {platform corner_tag} {
  set files {}
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        puts "FAIL found [llength $found] Liberty files for $group $vt $corner_tag under $platform"
        exit 1
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}
