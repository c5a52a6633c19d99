include = ["signoff/amorgos_fme_fast.limits.toml", "signoff/amorgos_fme_fast.setup.toml"]
design = "$source/design.json"

# Release 1.3: the release 1.2 RTL with the timing patch, built again from
# synthesis at 800 ps inside the release 1.1 outline and pins.
[vars]
source = "build/fast"
layout = "build/fast"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The chip keeps its floorplan: the outline, the pin shapes and their order
# are release 1.1's, read from its routed database.
[frozen]
start = "build/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
