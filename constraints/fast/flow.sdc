# The release 1.3 clock and port budgets, from beside this file, whatever the
# working folder of the session that reads it.
source [file join [file dirname [info script]] amorgos_fme.sdc]

# SCAN ENABLE
# The flow leaves scan_en free, so that shift paths behind the clock gates get
# hold repair. It changes only while both clocks shift at 10 ns, so its tree
# is bounded by the shift period rather than by a core cycle.
set_input_delay -clock clk -max 0 [get_ports scan_en]
set_input_delay -clock clk -min 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
