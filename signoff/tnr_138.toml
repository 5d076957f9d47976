include = ["signoff/tnr_138.limits.toml", "signoff/tnr_block.toml"]
design = "design.json"

# the kit's extra DRC rules run on one core over the whole 4.7 mm2 core, for well over an hour
patience = 4

# clk at the grade's 7.24 ns, the constraints' default
[[mode]]
name = "func"
sdc = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_shift.sdc"]
