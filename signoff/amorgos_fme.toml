include = ["signoff/amorgos_fme.limits.toml", "signoff/amorgos_fme.setup.toml"]
design = "design.json"

# The flow's outputs, or a copy of them given by -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"
