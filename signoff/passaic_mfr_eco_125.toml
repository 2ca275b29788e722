# Written by scripts/mbist_eco_plan.py from signoff/passaic_mfr_eco.toml.in before the ECO ran;
# edit the template, not this file.
# release 1.5 at the 125 MHz grade: the metal-only ECO of the MBIST pass
# register on release 1.4's routed layout, with the patched RTL
include = ["signoff/passaic_mfr_125.limits.toml", "signoff/passaic_mfr.common.toml",
           "signoff/passaic_mfr_eco.pass.toml"]
design = "build/passaic_mfr/mbist_eco/design_125.json"

[files]
synth = "build/passaic_mfr/mbist_eco/synth/synth.v"
def = "build/passaic_mfr/mbist_eco/final/passaic_mfr.def"
gds = "build/passaic_mfr/mbist_eco/final/passaic_mfr.gds"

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

[frozen]
start = "build/passaic_mfr/final/passaic_mfr.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "net3543",
  "_19495_",
  "spare_x5_y2_low_0",
  "_18893_",
  "_08934_",
  "spare_x5_y2_nor2_0_out",
  "_20265_",
  "spare_x4_y1_inv_0_out",
  "net3275",
  "net2664",
  "net2978",
  "net2798",
  "spare_x4_y1_inv_1_out",
  "net2789",
  "net3095",
]
reason = "the nets that the ECO reconnects and routes again: the core reset leaves that lose the pass flops' reset pins, and the outputs of the two spare inverters that now hold those pins at constant 1; the clear of the pass register's data logic, moved from its old net to the bus_clear register's inverted output; done's data input, moved from its old net to a spare nor2 of the existing complements of FINISHED and of the synchronized request, with that nor2's input tie net and its output. No other net is routed again: the one wiring loop that release 1.4's router left (net218) is held and carried as it is"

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
max = 15
