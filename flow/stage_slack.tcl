# ============================================================================
# stage_slack.tcl
# Worst setup slack of each unit's register stages
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
estimate_parasitics -placement

# Unit of a register, from its flattened instance name
proc unit_of {name} {
    set parts [split [string map {"\\" ""} $name] ./]
    if {[string match gen_lane* [lindex $parts 0]]} {
        set unit [lindex $parts 2]
        if {![string match u_* $unit]} { set unit control }
        return "[lindex $parts 0].$unit"
    }
    return [lindex $parts 0]
}

# Worst slack and count per unit
set worst [dict create]
set count [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    set name [$inst getName]
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/D"]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set unit [unit_of $name]
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
    }
}

set report [open $stage_dir/stage_slack.rpt w]
puts $report [format "%-36s %10s %10s" unit registers worst_ps]
foreach unit [lsort [dict keys $worst]] {
    puts $report [format "%-36s %10d %10.1f" $unit [dict get $count $unit] [dict get $worst $unit]]
}
close $report
