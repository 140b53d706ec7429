# ============================================================================
# cts.tcl
# Clock trees, early macro branches and hold repair
# ============================================================================

# Hold is repaired at the fast corner.
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/tiles.tcl
source $flow_dir/clock.tcl
source $flow_dir/scan.tcl

# Clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would balance the SRAMs with the registers. They leave the
# tree here and join it again on early branches once it is built.
set macro_clocks [detach_macro_clocks]

# Trees
# The skew bound keeps the port registers near the mean arrival that the port
# budgets count from. The builder takes one way of building for the whole
# tree, and which one follows small changes of placement (run record of
# release 1.5, section 3). The tree is built with and without the data paths,
# and the build that adds fewer cells is made again and kept.
proc build_clock_tree {timing} {
    clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
        {*}[hook_clock_tree_options $::clock_skew_limit $timing]
}

set tree_cells {}
foreach timing {1 0} {
    set cells_before [llength [[ord::get_db_block] getInsts]]
    hook_begin_trial
    build_clock_tree $timing
    dict set tree_cells $timing [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
    hook_end_trial undo
}
set tree_timing [expr {[dict get $tree_cells 1] <= [dict get $tree_cells 0]}]
puts "clock: tree built with the data paths adds [dict get $tree_cells 1] cells, without them\
    [dict get $tree_cells 0], and the build [expr {$tree_timing ? "with" : "without"}] them is kept"
build_clock_tree $tree_timing
set_propagated_clock [all_clocks]

# Arrivals with wires
# Without parasitics the tree's wires count nothing, and the SRAM branches
# were chosen against a mean arrival 120 ps short of the routed one.
estimate_parasitics -placement

# Scan order by clock leaf
reorder_scan_chains $scan_chains $scan_window

# Early macro branches
# An SRAM clocked early meets its 50 ps input hold with fewer buffers, and
# its read data gains the same time. In R10 its write inputs kept 162 ps
# of setup at SS and its read paths 350 ps.
attach_macro_clocks $macro_clocks $macro_clock_offset $macro_clock_candidates $macro_clock_wire_cost \
    $macro_clock_passes $macro_clock_tolerance
join_tile_groups
detailed_placement

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $stage_dir/clock_arrivals.rpt
report_stage cts

# Repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_tile_groups
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_arrivals $stage_dir/clock_arrivals.rpt
report_stage cts_repair

save_stage cts
