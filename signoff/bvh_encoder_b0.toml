# ============================================================================
# bvh_encoder_b0.toml
# Sign-off configuration of the B0 timing ECO
# ============================================================================

include = ["signoff/bvh_encoder.limits.toml", "signoff/bvh_encoder.common.toml"]
# design.json with core_clk at 666.6 ps, which make writes (eco/eco.mk), so
# that the bench and the power run's workload run at the B0 period
design = "build/bvh_encoder_b0/design.json"
patience = 3

# Round under judgement
# make passes all three for the round that it signs off. The defaults are
# those of round 1 on the A0 database, and start_area is the cell area of
# run R4's final database.
[vars]
layout = "build/bvh_encoder_b0/round1/round1"
start = "build/bvh_encoder/final/final.def"
start_area = "19372.9"

[files]
synth = "build/bvh_encoder/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Modes
# B0 times the A0 constraints at the 1.5 GHz core clock. The port budgets
# keep their shares of the period, 300 ps in and 333 ps out.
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

# The start is the round's input database.
[frozen]
start = "$start"
keep = [
    "ports",        # the ports of the block do not change after netlist freeze
    "logic",        # the function is frozen, so only sizes, flavours and buffers may differ
    "clock_tree",   # the tree is built for A0 and holds the port registers near the mean arrival
    "pins",         # the pin shapes are what the top routes to
    "pin_order",    # the edges and order of the pins are fixed in the top's floorplan
    "outline",      # the outline was frozen at RTL freeze and never grows
]

# ============================================================================
# B0 goals
# ============================================================================

# The locked limits bind core_clk to the A0 period first, so they alone would
# pass a layout timed at 694.4 ps. These goals hold B0 to its own period and
# to the limits of one ECO round.
[[goal]]
figure = "period_ns"
max = 0.6666

[[goal]]
figure = "round_changed_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.04

[[goal]]
figure = "round_area_growth"
value = "cell_area_um2 / $start_area"
max = 1.01
