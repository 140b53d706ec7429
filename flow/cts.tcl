# ============================================================================
# cts.tcl
# Clock trees, port budgets after the tree, and hold repair
# ============================================================================

# Hold is repaired at the fast corner.
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl

# Clock wires on M5, whose resistance is a third of the platform's estimate
set_wire_rc -clock -layer M5

# Trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage cts

# Repair
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts_repair

save_stage cts
