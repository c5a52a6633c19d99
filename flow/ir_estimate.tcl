# STATIC DROP ESTIMATE
# Typical corner, as sign-off judges it, with the SRAM powers of the
# specification added to the macros and every M7 strap taken as a supply pin.
# Until the workload gives real activity, every net toggles in a fifth of the
# cycles. The timer's own propagation through the XOR trees of the decoder
# gave single gates 0.1 mW, which no workload reaches.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*] 0]
  }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$master.lib
}
set build $::env(FLOW_BUILD)
read_db $::env(IR_DB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set_power_activity -global -activity 0.2

set sram_watts {fakeram_256x128 2.5e-3 fakeram_256x64 1.2e-3 fakeram7_256x32 0.8e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_watts $master]
  }
}

report_power > $build/reports/ir_power.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $build/reports/ir_$net.csv
}
