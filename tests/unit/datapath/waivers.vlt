`verilator_config

// Package constants are shared, so each unit uses only some of them.
lint_off -rule UNUSEDPARAM -file "*/fme_pkg.sv"

// The scan chains are stitched after synthesis, which connects scan_in.
lint_off -rule UNUSEDSIGNAL -file "*rtl/amorgos_fme.sv" -match "*'scan_in'*"

// The kit's cell models carry timing checks and style that are not ours to fix.
lint_off -file "*/asap7sc7p5t_*"
