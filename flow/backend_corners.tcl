# TIMING CORNERS
# Setup is repaired at SS and hold at FF, each from its own Liberty. The SRAMs
# have one typical view, which serves every corner. A script that needs other
# corners sets timing_corners first.
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set library_parts {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}
if {![info exists timing_corners]} {
  set timing_corners {ss ff}
}

source $platform/liberty_suppressions.tcl
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach part $library_parts {
    foreach vt {LVT RVT SLVT} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $part $vt [string toupper $corner]]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
