include = ["signoff/eaw_1150.limits.toml", "signoff/eaw_design.toml"]

# 1.15 GHz grade, the constraints' default periods
[[mode]]
name = "func"
sdc = ["constraints/eaw_func.sdc"]
vars = { EAW_CORE_PERIOD = "869" }

[[mode]]
name = "shift"
sdc = ["constraints/eaw_shift.sdc"]

# The bench runs core_clk at design.json's 0.943 ns unless told otherwise, so
# the workload that gives power and IR drop runs at this grade's period.
[power]
workload = "test=workload +period_ns=0.869"
