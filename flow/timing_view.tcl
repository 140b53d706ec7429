# ============================================================================
# timing_view.tcl
# Parasitics, timing model and clock latency of one corner
# ============================================================================

# The model is written with this corner's libraries alone. With several
# corners loaded, a model can carry the slow clock-to-output at the fast
# corner, which hides hold misses at the top.
set view_corner $::env(VIEW_CORNER)
set corners [list [dict get {ss slow tt typical ff fast} $view_corner]]
source [file join [file dirname [info script]] setup.tcl]
set view_dir $::env(VIEW_DIR)
set report_dir $::env(VIEW_REPORT_DIR)
file mkdir $report_dir

# Parasitics
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${top}_$view_corner.spef
read_spef $view_dir/${top}_$view_corner.spef

# Constraints with the tree built, read again once the wires are known
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $report_dir/model_$view_corner.sdc

# Timing model
write_timing_model -library_name ${top}_$view_corner $view_dir/${top}_$view_corner.lib

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
# Mean over the registers, range over every clock pin
set report [open $report_dir/clock_latency_$view_corner.rpt w]
puts $report [format "%-8s %-6s %12s" clock corner mean_ps]
foreach clock {core_clk reg_clk} {
    puts $report [format "%-8s %-6s %12.1f" $clock $view_corner [mean_clock_arrival $clock]]
}
close $report
report_clock_latency -digits 1 >> $report_dir/clock_latency_$view_corner.rpt
report_checks -path_delay min_max -format end -group_path_count 5 > $report_dir/slack_$view_corner.rpt
