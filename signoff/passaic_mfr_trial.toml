# Written by scripts/metal_eco_plan.py from signoff/passaic_mfr_trial.toml.in before the ECO ran;
# edit the template, not this file.
# the metal-only ECO trial at 115 MHz: spare inverters on an MBIST net and a
# spare flop on a clk leaf, judged against the release layout it started from
include = ["signoff/passaic_mfr.limits.toml", "signoff/passaic_mfr.common.toml",
           "signoff/passaic_mfr.pass.toml"]
design = "design.json"

[files]
synth = "build/passaic_mfr/synth/synth.v"
def = "build/passaic_mfr/metal_eco/final/passaic_mfr.def"
gds = "build/passaic_mfr/metal_eco/final/passaic_mfr.gds"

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

[frozen]
start = "build/passaic_mfr/final/passaic_mfr.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "spare_x5_y3_flop",
  "u_mbist.bus_men",
  "spare_x5_y3_inv_0_out",
  "spare_x5_y3_inv_1_out",
  "clknet_leaf_1__00482__copy2",
  "net2751",
  "spare_x5_y3_low_1",
  "spare_x5_y3_low_2",
  "spare_x5_y3_low_3",
]
reason = "spare_x5_y3_flop is a spare flop that the ECO hangs on a clk leaf, so it is a new clock sink; the other names are the nets that the ECO reconnects and routes again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8
