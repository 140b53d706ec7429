# ============================================================================
# route.tcl
# Global and detailed routing with repair on extracted wires
# ============================================================================

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/tiles.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

# Global route
# The first route weighs no net by its slack. On release 1.1's floorplan
# that took its edges over the reserve from five, at the notch's inner
# corner, to one, and repair on the global routes follows. The router keeps
# the report's name for the later routes, so the first route's report and
# its count of edges over the reserve are kept apart.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file delete $stage_dir/congestion.rpt $stage_dir/first_congestion.rpt
lassign [hook_global_route_overflow -critical_nets_percentage 0 -congestion_report_file $stage_dir/congestion.rpt] \
    over_edges over_tracks
set first [open $stage_dir/first_route.rpt w]
puts $first "First global route: $over_edges gcell edges over the reserve by $over_tracks tracks"
close $first
if {[file exists $stage_dir/congestion.rpt]} {
    file rename $stage_dir/congestion.rpt $stage_dir/first_congestion.rpt
}
estimate_parasitics -global_routing
report_stage global_route

# Repair on global routes
# scan_en is freed for the electrical repair, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_tile_groups
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repair

# Detailed route
set route_layers [split $signal_layers -]
detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
    -output_drc $stage_dir/route_drc.rpt
report_stage detailed_route

# Repair on extracted wires
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
hook_routed_repair $extract_options $setup_margin $hold_margin {*}$route_layers

# Cells added on extracted wires
# The repair's own legalizer puts the cells that it adds, such as tie cells
# named after a lane's SRAM, outside every region. They join their tiles,
# move in, and their nets are routed again.
set locations {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} { dict set locations [$inst getName] [$inst getLocation] }
}
global_route -start_incremental
join_tile_groups
detailed_placement
set touched {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getLocation] eq [dict get $locations [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "route: [dict size $touched] nets of moved cells routed again"
global_route -end_incremental
if {[dict size $touched]} {
    detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
        -output_drc $stage_dir/route_drc.rpt
}

# The kit's LEF has no antenna rules, so the check counts what it can and
# nothing is repaired.
check_antennas -report_file $stage_dir/antenna.rpt

# The router's patches are lost at extraction, so the database is saved first.
save_stage route
extract_parasitics -for_timing {*}$extract_options
report_stage route
