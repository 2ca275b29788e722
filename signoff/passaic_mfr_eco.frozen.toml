# Written by scripts/eco_frozen.py from the cone difference of the functional
# ECO (plan.json of scripts/eco_cones.py) and the ECO stage's list of changes.
# Do not edit: make eco-frozen writes it again, and make signoff fails when it
# differs from the build.

[frozen]
except = [
  # gates of the changed registers' old next-state logic that nothing else reads
  "_41824_",
  "_41825_",
  "_41826_",
  "_41827_",
  "_41828_",
  "_41831_",
  "_41832_",
  "_41833_",
  "_41835_",
  "_41836_",
  "_41898_",
  "_41899_",
  "_41900_",
  "_42042_",
  "_42043_",
  "_42044_",
  "_42045_",
  "_42047_",
  "_42048_",
  "_42049_",
  "_42050_",
  "_42051_",
  "_42053_",
  "_42054_",
  "_42055_",
  "_42056_",
  "_42057_",
  "_42058_",
  "_42059_",
  "_42061_",
  "_42062_",
  "_42063_",
  "_42064_",
  "_42065_",
  "_42066_",
  "_42067_",
  "_42068_",
  "_42069_",
  "_42070_",
  "_42071_",
  "_42072_",
  "_42073_",
  "_42074_",
  "_43395_",
  "rebuffer2655",
  "rebuffer6724",
  "remap7158",
  "remap7159",
  # the new flops, each a new sink of a clock leaf
  "u_mbist.armed$_DFFE_PP0P_",
  "u_mbist.sync_filled$_DFF_PP0_",
]
