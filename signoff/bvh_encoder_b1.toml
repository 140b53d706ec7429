# ============================================================================
# bvh_encoder_b1.toml
# Sign-off configuration of the B1 metal-only ECO
# ============================================================================

include = ["signoff/bvh_encoder.limits.toml", "signoff/bvh_encoder.common.toml"]
# design.json on the patched copy of the sources with core_clk at 666.6 ps,
# which make writes (eco/b1.mk)
design = "build/bvh_encoder_b1/design.json"
patience = 3

# Database under judgement
# The defaults are the ECO's own database and B0's final round, on which it
# starts.
[vars]
layout = "build/bvh_encoder_b1/eco/b1"
start = "build/bvh_encoder_b0/round1/round1.def"

# The synthesized netlist is a synthesis of the patched RTL, since B1
# changes the function.
[files]
synth = "build/bvh_encoder_b1/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Modes
# B1 times the A0 constraints at the B0 period, as B0 does.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "666.6" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ============================================================================
# Frozen design
# ============================================================================

# The start is B0's final database. Only metal and vias may change.
[frozen]
start = "$start"
keep = [
    "base_layers",  # the same cells in the same places, so that the base masks of B0 stand
    "ports",        # the ports of the block do not change
    "pins",         # the pin shapes are what the top routes to
    "pin_order",    # the edges and order of the pins are fixed in the top's floorplan
    "outline",      # the outline was frozen at RTL freeze and never grows
    "clock_tree",   # the tree is built for A0 and holds the port registers near the mean arrival
]

# ============================================================================
# B1 goals
# ============================================================================

# The locked limits bind core_clk to the A0 period first, so this goal holds
# B1 to the B0 period.
[[goal]]
figure = "period_ns"
max = 0.6666
