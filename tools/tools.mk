# ============================================================================
# tools.mk
# Commands that run each step of the flow
# ============================================================================

TOOLS_MK := 1
TOOL_THREADS ?= 8

# Synthesis reads its design, constraints and output folder from the
# environment that the flow sets.
SYNTH       = gatesyn tools/synth.tcl

# Floorplan, placement, clock tree, routing and ECO scripts
PNR         = laypnr -threads $(TOOL_THREADS) -no_splash -exit

# Hand-off views of a routed database, at a thread count of their own so
# that the flow's stages do not see a change
VIEW_THREADS ?= 3
VIEW_PNR    = laypnr -threads $(VIEW_THREADS) -no_splash -exit

# Pictures and checks of a DEF in the open tools
LAYOUT_TOOL = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Simulation, and equivalence of a netlist to the RTL. tools/equiv.mk runs
# tools/equiv.sh, which writes the reference and the job for eqcheck.
SIM         = poppy sim
EQUIV       = eqcheck --config
