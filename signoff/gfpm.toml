include = ["signoff/gfpm.limits.toml", "signoff/gfpm_common.toml"]
design = "design.json"

# The flat block has about 50,000 cells and 24 macros, so every tool gets four times its default time.
patience = 4

[files]
synth = "build/gfpm/1_synth.v"
odb = "build/gfpm/6_final.odb"
gds = "build/gfpm/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
