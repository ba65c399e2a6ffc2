# Block rse at the 140 MHz speed grade, on the same build as signoff/rse.toml
# Every bench, gate-level and power run is at 7.143 ns, from the generated design file
# (make grade-design), whose file list is design.json's.
include = ["signoff/rse.limits.toml", "signoff/rse.block.toml"]
name = "rse_140"
design = "build/grade/design_140.json"

[[mode]]
name = "func"
sdc = ["constraints/rse_func.sdc"]
vars = { CORE_PERIOD = "7.143" }

[[mode]]
name = "shift"
sdc = ["constraints/rse_shift.sdc"]

# Grade
[[goal]]
figure = "period_ns"
max = 7.143

# Targets of release 1.4 at 140 MHz
[[goal]]
figure = "power_mw"
max = 42.5

[[goal]]
figure = "clock_power_mw"
max = 10.2

[[goal]]
figure = "cell_area_um2"
max = 1150000
