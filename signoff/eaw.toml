include = ["signoff/eaw.limits.toml", "signoff/eaw_design.toml"]

# 1.06 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/eaw_func.sdc"]
vars = { EAW_CORE_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/eaw_shift.sdc"]
