include = ["signoff/pinner_oht_1200.limits.toml", "signoff/pinner_oht_common.toml", "signoff/pinner_oht_files.toml"]
design = "designs/pinner_oht_1200.json"
patience = 3

# Modes
# The layout is built for the 1,200 MHz grade, so the core clock runs at 833 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
