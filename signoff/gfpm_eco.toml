include = ["signoff/gfpm.limits.toml", "signoff/gfpm_common.toml"]
design = "design.json"

# The flat block has about 50,000 cells and 24 macros, so every tool gets four times its default time.
patience = 4

# VARIANT
# A metal-only ECO on the base's final database (flow/metal_eco.mk) is built in
# build/gfpm_<variant>, and a run picks it with -D variant=NAME. The settings that the base and
# its variants share are in signoff/gfpm_common.toml.
[vars]
variant = "trial"

# The base's netlist serves as long as the patch changes no function.
[files]
synth = "build/gfpm/1_synth.v"
odb = "build/gfpm_$variant/6_final.odb"
gds = "build/gfpm_$variant/6_final.gds"

# Every cell, filler and tap stays where the base has it, and only wires may change.
[frozen]
start = "build/gfpm/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline"]

# MODES
# The copies of the constraints that the variant was timed with
[[mode]]
name = "func"
sdc = ["build/gfpm_$variant/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/gfpm_$variant/constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["build/gfpm_$variant/constraints/bist.sdc"]
