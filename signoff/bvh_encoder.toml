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

# Lane rate on the unshared stream
# The requirement states the lane rate without a workload, so it holds on a
# stream of unshared four-triangle leaves that all split as well.
[[goal]]
figure = "unshared_lane_beats_per_cycle"
value = "bench_unshared_lane_beats_per_cycle"
min = 0.25
