# the 115 MHz grade of release 1.2, on the functional ECO of release 1.1's layout
include = ["signoff/passaic_mfr.limits.toml", "signoff/passaic_mfr.common.toml", "signoff/passaic_mfr_eco.common.toml", "signoff/passaic_mfr_eco.frozen.toml"]
design = "design_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/passaic_mfr.sdc"]
vars = { CORE_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/passaic_mfr.sdc"]
vars = { CORE_PERIOD = "8.695" }

[[mode]]
name = "mbist"
sdc = ["constraints/passaic_mfr.sdc"]
vars = { CORE_PERIOD = "8.695" }
