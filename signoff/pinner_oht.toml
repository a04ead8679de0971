include = ["signoff/pinner_oht.limits.toml", "signoff/pinner_oht_common.toml", "signoff/pinner_oht_files.toml"]
design = "design.json"
patience = 3

# Modes
# The same layout, timed with the core clock at the mission period of 909 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
