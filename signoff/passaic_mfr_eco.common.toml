[files]
synth = "build/passaic_mfr_eco/synth/synth.v"
def = "build/passaic_mfr_eco/final/passaic_mfr.def"
gds = "build/passaic_mfr_eco/final/passaic_mfr.gds"

[frozen]
start = "build/passaic_mfr/final/passaic_mfr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "release 1.2 is a functional ECO on the routed and filled database of release 1.1"

# targets of the ECO, from its cone difference
# 65 gates of the new next-state logic, the two new flops and three buffers
# for nets that the new gates would take past the fanout limit of 8
[[goal]]
figure = "cells_added"
max = 70

# the old next-state gates that nothing else reads
[[goal]]
figure = "cells_removed"
max = 48

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 190 nets whose pins change, that are new or that go, and up to 40% more
# for their neighbours, which the detailed router rips up where the new wires
# cross them
[[goal]]
figure = "nets_rerouted"
max = 266
