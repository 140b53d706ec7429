# ============================================================================
# route.tcl
# Global and detailed routing with repair between
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Global route
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
report_stage global_route

# Detailed route
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $stage_dir/route_drc.rpt
filler_placement $fill_cells
global_connect
check_placement

# Timing from extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route

save_stage route
