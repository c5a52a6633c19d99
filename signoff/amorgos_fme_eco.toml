include = ["signoff/amorgos_fme.limits.toml", "signoff/amorgos_fme.setup.toml"]
design = "build/eco/design.json"

# The patched copy's synthesis is the equivalence reference, and the layout is
# the ECO on the release 1.0 database.
[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.eye_freeze$_SDFFE_PN0P_"]
reason = "the EYE_FREEZE register is the one sink that the ECO adds to the clock tree, on the existing leaf of the ENABLE register, without a new buffer"

# GOALS
# The patch's estimate is 89 cells and 207 rerouted nets: one output net for
# each new cell, and the 118 existing nets that gain or lose a pin. The bounds
# are twice that, and no start cell may move.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 178

[[goal]]
figure = "nets_rerouted"
max = 414
