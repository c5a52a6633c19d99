# ROUTED PARASITICS
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing else.
set timing_corners ss
source flow/backend_corners.tcl
read_db $::env(EXTRACT_DB)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
