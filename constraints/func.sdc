source constraints/amorgos_fme.sdc

# FUNCTIONAL MODE
# Scan is off in functional use, so shift paths and the enable's own fanout are
# left to the shift mode.
set_case_analysis 0 [get_ports scan_en]
