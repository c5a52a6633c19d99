source flow/settings.tcl
source flow/backend_corners.tcl
source flow/backend_clock_report.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/5_3_eco.odb
source flow/parasitics.tcl

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing
# to the wires above them. Each gap takes the fillers of its neighbours'
# threshold implant.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# FINAL DATABASE
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# FINAL TIMING
# ASAP7 has one set of extraction rules, so both corners read the same
# parasitics, each into its own corner. They are read before the SDC, which
# picks its reference register from them, and again after it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $timing_corners {
  read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner $timing_corners {
  read_spef -corner $corner $build/6_final.spef
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_tree $reports/6_clock_tree.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/6_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/6_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
report_design_area
