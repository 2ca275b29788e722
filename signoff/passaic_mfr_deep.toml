# release 1.7, the deep-bank derivative, at 115 MHz only: release 1.5's function
# (the patched copy of the sources) with six 1024x32 steering macros, from the
# copy that make LAYOUT=deep sources writes. Its layout is not built yet.
include = ["signoff/passaic_mfr_deep.limits.toml", "signoff/passaic_mfr.common.toml",
           "signoff/passaic_mfr_eco.pass.toml"]
design = "build/passaic_mfr_deep/design.json"

[files]
synth = "build/passaic_mfr_deep/synth/synth.v"
def = "build/passaic_mfr_deep/final/passaic_mfr.def"
gds = "build/passaic_mfr_deep/final/passaic_mfr.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv"]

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
