# The release 1.3 clock and port budgets, from beside this file, whatever the
# working folder of the session that reads it.
source [file join [file dirname [info script]] amorgos_fme.sdc]

# FUNCTIONAL MODE
# Scan is off in functional use, so shift paths and the enable's own fanout are
# left to the shift mode.
set_case_analysis 0 [get_ports scan_en]
