source flow/settings.tcl
source flow/libs.tcl
set build $::env(FLOW_BUILD)

read_db $build/3_1_global_place.odb
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Every switching port gets its own buffer, so that repair reaches the nets
# behind it (scan_en among them). Slew, capacitance and fanout come first, then
# one setup pass at the slow corner.
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,clone,split
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/3_2_setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_2_electrical.txt
report_design_area
source flow/regions.tcl
write_db $build/3_2_detail_place.odb
