include = ["signoff/amorgos_fme_power.limits.toml", "signoff/amorgos_fme.setup.toml"]
design = "$source/design.json"

# Release 1.2: the release 1.1 RTL with the clock-gating patch, built again
# from synthesis inside the release 1.1 outline and pins. The sources and the
# layout are the 1.2 build's; -D source=. -D layout=build/flow judges the
# release 1.0 layout by the same limits, for the starting power figure.
[vars]
source = "build/power"
layout = "build/power"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The chip keeps its floorplan: the outline, the pin shapes and their order
# are release 1.1's, read from its routed database.
[frozen]
start = "build/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
