# Run with CASE_DB, CASE_CORNER, CASE_SDC, CASE_LIB and FLOW_HOME set.
set timing_corners $::env(CASE_CORNER)
source flow/backend_corners.tcl
read_db $::env(CASE_DB)
source flow/parasitics.tcl
read_sdc $::env(CASE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name chain_slow_$timing_corners -cell_name amorgos_fme $::env(CASE_LIB)
