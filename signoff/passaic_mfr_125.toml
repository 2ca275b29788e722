# the 125 MHz grade: the bench and the power windows run at 8.0 ns
include = ["signoff/passaic_mfr_125.limits.toml", "signoff/passaic_mfr.common.toml"]
design = "design_125.json"

[[mode]]
name = "func"
sdc = ["constraints/passaic_mfr.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/passaic_mfr.sdc"]
vars = { CORE_PERIOD = "8.0" }

[[mode]]
name = "mbist"
sdc = ["constraints/passaic_mfr.sdc"]
vars = { CORE_PERIOD = "8.0" }
