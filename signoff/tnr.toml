include = ["signoff/tnr.limits.toml", "signoff/tnr_block.toml"]

# the grade's build judged at the requirements' 8.51 ns: its design description sets that period, so that the
# bench and the power workload run at 117.5 MHz, and make writes it from design.json
design = "build/tnr_8p51.json"

# the kit's extra DRC rules run on one core over the whole 4.7 mm2 core, for well over an hour
patience = 4

# workload power at 117.5 MHz: the grade's 0.463 nJ a cycle, as the grade's 64.0 mW at 138.1 MHz
[[goal]]
figure = "power_mw"
max = 54.5

[[mode]]
name = "func"
sdc = ["constraints/tnr_func.sdc"]
vars = { CLK_PERIOD_NS = "8.51" }

[[mode]]
name = "shift"
sdc = ["constraints/tnr_shift.sdc"]
