# ============================================================================
# bvh_encoder.toml
# Sign-off configuration of the A0 encoder
# ============================================================================

include = ["signoff/bvh_encoder.limits.toml", "signoff/bvh_encoder.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/bvh_encoder/synth/synth.v"
def = "build/bvh_encoder/final/final.def"
gds = "build/bvh_encoder/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
