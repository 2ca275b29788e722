# the 115 MHz grade, judged on the layout built at 8.0 ns
include = ["signoff/passaic_mfr.limits.toml", "signoff/passaic_mfr.common.toml",
           "signoff/passaic_mfr.pass.toml"]
design = "design.json"

[files]
synth = "build/passaic_mfr/synth/synth.v"
def = "build/passaic_mfr/final/passaic_mfr.def"
gds = "build/passaic_mfr/final/passaic_mfr.gds"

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
