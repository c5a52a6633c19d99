source flow/settings.tcl
source flow/backend_corners.tcl
source flow/backend_clock_report.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports

read_db $build/4_1_cts.odb
source flow/parasitics.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# GLOBAL ROUTE
# M2 and M3 carry the cells' pin access and the rails' vias, so less of their
# capacity goes to global routing than of the layers above.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing.rpt
check_placement -verbose

# ANTENNAS
repair_antennas
check_antennas -report_file $reports/5_1_antennas.txt

# GLOBAL ROUTE REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_tree $reports/5_1_clock_tree.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/5_1_setup_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} > $reports/5_1_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.txt
report_design_area
write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $build/logs/5_2_maze.log \
  -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
check_antennas -report_file $reports/5_2_antennas.txt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area
write_db $build/5_2_route.odb
