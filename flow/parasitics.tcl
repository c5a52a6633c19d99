# WIRE ESTIMATES
source $platform/setRC.tcl
source flow/settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform's clock estimate is M1-like at 51 ohm/um. The tree is routed on M5.
set_wire_rc -clock -layer M5

# REPAIR CELLS
# DFFHQx4 has no scan twin, SDFH and ICG cells are placed by the flow's own
# scripts, and the x1p and xp cells block pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
