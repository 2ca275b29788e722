# release 1.6, the compact derivative, at the 125 MHz grade: the
# sources of rtl/ on the layout of release 1.6 in an outline of
# at most 2,700,000 um2, built at 8.0 ns; the bench and the power windows run at 8.0 ns
include = ["signoff/passaic_mfr_compact_125.limits.toml", "signoff/passaic_mfr.common.toml",
           "signoff/passaic_mfr_eco.pass.toml"]
design = "design_125.json"

[files]
synth = "build/passaic_mfr_compact/synth/synth.v"
def = "build/passaic_mfr_compact/final/passaic_mfr.def"
gds = "build/passaic_mfr_compact/final/passaic_mfr.gds"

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
