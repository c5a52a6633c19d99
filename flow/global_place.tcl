source flow/settings.tcl
source flow/libs.tcl
set build $::env(FLOW_BUILD)

read_db $build/2_3_scan.odb
read_sdc $::env(FLOW_SDC)
source flow/parasitics.tcl

# GLOBAL PLACEMENT
# Cells are legalized here already, so that the chains are stitched at their
# final places and the keep-out holds in the stage's own database.
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
detailed_placement

# SCAN CHAINS
source flow/scan_stitch.tcl

# Buffers from timing-driven placement join the supply nets.
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/3_1_global_place.odb
