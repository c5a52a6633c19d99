# SLOW CORNER VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*] 0]
  }
}
foreach master $sram_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
