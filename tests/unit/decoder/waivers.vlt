`verilator_config

// The kit's cell models carry timing checks and style that are not ours to fix.
lint_off -file "*/asap7sc7p5t_*"

// Package constants are shared, so each unit uses only some of them.
lint_off -rule UNUSEDPARAM -file "*/fme_gf_pkg.sv"
