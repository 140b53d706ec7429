# ============================================================================
# eco.tcl
# Timing ECO round on the routed database
# ============================================================================

# The B0 round times the frozen layout at the faster clock. Sizing, flavour
# swaps and buffers only, with the clock tree and the flops left as built.
set ::CORE_PERIOD $::env(CORE_PERIOD)
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Parasitics of the routed database
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco_start

# Repair
global_route -start_incremental
repair_timing -setup -max_utilization 100
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
global_connect

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage eco

save_stage eco
