# ============================================================================
# settings.tcl
# Layout settings of bvh_encoder by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
set top           bvh_encoder
set platform      $::env(FLOW_HOME)/platforms/asap7
set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x256}

# LVT is the default flavour. SLVT is kept for timing repair alone, and RVT
# is read for the clock gate cell that the RTL instantiates.
set flavours      {LVT SLVT RVT}
set repair_only   {*_SL}

# Cells left out
# The fractional drives (x1p*, xp*) are weak logic gates that slow routed
# nets and crowd pins, as in synthesis. The delay cells HB1xp67 to HB4xp67
# share their drive but not their purpose. They stay out of placement's
# repair and serve hold repair from the clock tree on, where one HB4xp67
# gives 28.6 ps at FF for 0.102 um2 against 11.0 ps for 0.073 um2 of a
# BUFx2. DFFHQx4, the latches and the other flop kinds have no scan twin or
# no use here, and SDF and ICG cells come only from the netlist.
set weak_gates    {*x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* INVxp*_ASAP7* HAxp*_ASAP7* MAJIxp*_ASAP7*
                   NAND*xp*_ASAP7* NOR*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7*}
set delay_cells   {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set dont_use      [concat $weak_gates {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG* *_R}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is sized once from the synthesized area with scan flops, and
# flow/outline.tcl holds it from RTL freeze on.
set utilization           0.56
set utilization_tolerance 0.005
set utilization_ceiling   0.66
set aspect_ratio          1.4
set notch_share           0.20
set tile_min_height       135.0
set row_min               14.0
set notch_margin          0.108

# Macro columns and the channels that their pin edges face. A macro stands
# flush with a core edge or leaves at least row_min of rows before it.
set lane_channel     24.0
set channel_min      10.0
set macro_halo       2.0
set macro_gap        1.0
set macro_pin_layer  M4
set mouth_depth      10.0
set pin_margin       4.0

# Tile regions
# With tile_regions set, each tile holds its units in a placement region.
# The output tile then reaches out_reach into the far arm for the staging
# pair's east pins, lane 0 reaches lane_reach into the north row in front
# of its treelet pair, and the bus channel above the pair belongs to no
# region. The far lane's bus stage stands in a box at the arm's west entry
# between bus_low and bus_high, and the distributor's core in a box at the
# west edge below lane 0's macros. A width of 0 puts a stage or the core
# with its lane, and a control height of 0 leaves the control tile whole.
# Run R7 held every unit so, with the values of commit cf88f23, and left no
# edge over the reserve in its first global route, but its clock tree kept
# 54 ps of skew against 26 ps without the regions, and B0 missed by 7.4 ps
# on lane 0's leaf paths (run record of the route overflow). The regions
# and the shapes that serve them are off, except the bus channel.
# The staging pair stands bus_channel below the notch edge in any case. With
# release 1.1's pins, the channel opens M1 to M4 above the pair for the nets
# that turn between the control tile and the arm, which crowded the notch's
# inner corner without it.
set tile_regions     0
set control_height   0.0
set out_reach        0.0
set lane_reach       0.0
set bus_channel      5.4
set bus_stage_width  0.0
set bus_first_width  0.0
set bus_low          110.0
set bus_high         138.0
set in_width         0.0
set in_low           70.0
set in_high          113.0

# ----------------------------------------------------------------------------
# Pins and routing
# ----------------------------------------------------------------------------
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical   {M5 M7}
set signal_layers         M2-M7
set clock_layers          M4-M7
set pin_layer_lowest      2
set pin_layer_highest     7
set routing_layer_highest 7

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_distance     25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width       0.018
set strap_pitch      5.4
set top_strap_pitch  21.6
set top_strap_width  0.544
set supply_pin_layer M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.60
set slew_margin      10
set scan_chains      16
set scan_band        10.0
set scan_window      8

# Spare cells
# One group per spare_pitch square of standard-cell area, clear of a band
# of spare_pin_band around each signal pin and of the macro halos.
set spare_pitch      15.0
set spare_pin_band   5.0
set spare_flavour    L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew_limit   25
set macro_clock_offset 100
set macro_clock_buffer_delay 15
set macro_clock_candidates 400
set macro_clock_wire_cost 0.05
set macro_clock_passes 3
set macro_clock_tolerance 8
set hold_margin        10

# Setup slack that routing's repair keeps in hand at A0, for the B0 rounds,
# which may not resize registers
set setup_margin       10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set layer_adjustment     0.10
set fill_cells        [concat {*}[lmap flavour {L SL R} {
    lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $flavour }
}]]
