# ============================================================================
# report.tcl
# Stage figures for the run record
# ============================================================================

# Appends one line of figures for a step to the stage's summary, and keeps
# the worst paths of the step in a report of its own.
proc report_stage {step} {
    set block [ord::get_db_block]
    set cells 0
    set registers 0
    set slvt 0
    set cell_area 0.0
    set spares 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} {
            incr spares
            set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            continue
        }
        incr cells
        set name [$master getName]
        if {[string match SDF* $name] || [string match DFF* $name]} { incr registers }
        if {[string match *_SL $name]} { incr slvt }
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set worst [sta::worst_slack_cmd max]
    set total [sta::total_negative_slack_cmd max]
    set line [format "%-14s cells %7d  registers %6d  cell_area_um2 %9.1f  slvt_pct %5.1f  wns_ps %8.1f  tns_ps %11.1f  spares %5d  spare_area_um2 %6.1f" \
        $step $cells $registers $cell_area [expr {100.0 * $slvt / $cells}] \
        [sta::time_sta_ui [expr {min($worst, 0)}]] [sta::time_sta_ui $total] $spares $spare_area]
    puts $line
    set summary [open $::stage_dir/summary.rpt a]
    puts $summary $line
    close $summary
    report_checks -path_delay max -group_path_count 10 -format end > $::stage_dir/$step.paths.rpt
    report_checks -path_delay max -digits 1 >> $::stage_dir/$step.paths.rpt
}
