# ============================================================================
# place.tcl
# Global and detailed placement with design repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/tiles.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl

# Spare groups
# Fixed before global placement, so that placement flows around them. Groups
# dropped onto a placement that legalization then cleared around gave the
# clock tree 3,769 buffers in place of 2,263 (run record of release 1.5).
source $::env(OUTLINE_FILE)
set tiles [outline_tiles $outline_width $outline_height $notch_x $notch_y $outline_lanes]
place_spare_groups $tiles $spare_pitch $macro_halo $spare_pin_band $spare_flavour $stage_dir/spares.rpt
report_spare_tiles $tiles $stage_dir/spares.rpt $stage_dir/spare_tiles.rpt

# Global placement
# SLVT stays out of buffering and sizing for slew and load, and is kept for
# the late paths that timing repair finds.
set_dont_use [concat $repair_only $delay_cells]
global_placement -timing_driven -routability_driven -density $place_density

# Tile regions
# Where the tiles hold their units, the first placement sizes and buffers
# the netlist, and the second holds each tile's cells in its region. Cells
# outside every region would need rows outside them, and the tiles cover
# the L, so the second placement leaves the netlist alone.
if {$tile_regions} {
    source $::env(OUTLINE_FILE)
    set tiles [outline_tiles $outline_width $outline_height $notch_x $notch_y $outline_lanes]
    create_tile_regions {*}[placement_regions $tiles $outline_lanes [package_bus_taps $::env(PACKAGE_FILE) $outline_lanes]]
    global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
}

estimate_parasitics -placement
report_stage global_place

# Scan chains
stitch_scan_chains $scan_chains $scan_band

# Port buffers and electrical repair
# Case analysis holds scan_en, and a held net gets neither a port buffer nor
# repair. It is freed here, so that it gets its buffer tree for slew and
# load, and held again for timing repair.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
hold_scan_enable_tree
join_tile_groups
detailed_placement
estimate_parasitics -placement
report_stage repair_design

# Timing repair
# Freeing SLVT frees its barred cells too, so the bar is set again.
unset_dont_use $repair_only
set_dont_use [concat $dont_use $delay_cells]
repair_timing -setup -repair_tns 100
join_tile_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage place

save_stage place
