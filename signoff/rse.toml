# Block rse at the specification's 120 MHz
include = ["signoff/rse.limits.toml", "signoff/rse.block.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_shift.sdc"]

# Workload power of release 1.4 at 120 MHz
[[goal]]
figure = "power_mw"
max = 36.7
