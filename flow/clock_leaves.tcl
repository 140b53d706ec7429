# ============================================================================
# clock_leaves.tcl
# Leaf nets of the core_clk tree, one line each
# ============================================================================

# A leaf is a tree net that drives register clock pins. For each leaf the
# table gives its driver and place, its sinks, whether a clock gate lies
# above it, its tile, its distances to the nearest SRAM, signal pin and
# spare flop, the row use around its driver and the worst slew at its
# sinks on placement parasitics at the slow corner. Row use is the cell
# area over the row area in a square of leaf_window around the driver,
# macros and taps left out of both.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/tiles.tcl
source $::env(OUTLINE_FILE)
set tiles [outline_tiles $outline_width $outline_height $notch_x $notch_y $outline_lanes]
set leaf_window 10.0
set leaf_table $stage_dir/clock_leaves.csv

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc box_distance {x y box} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    ord::dbu_to_microns [expr {int(hypot($dx, $dy))}]
}

proc nearest {x y boxes} {
    if {![llength $boxes]} { return "" }
    set best 1e9
    foreach box $boxes { set best [expr {min($best, [box_distance $x $y $box])}] }
    format %.2f $best
}

# SRAMs, signal pins and spare groups
set srams {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
    if {[string match spare_*_flop [$inst getName]]} { lappend spare_flops [$inst getBBox] }
}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { lappend pins {*}[$bpin getBoxes] }
}

# Row use on a grid of leaf_window squares
set window [ord::microns_to_dbu $leaf_window]
set core [$block getCoreArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [[$row getSite] getWidth]} {
        dict incr row_sites "[expr {($x - [$core xMin]) / $window}],[expr {([$box yMin] - [$core yMin]) / $window}]"
    }
    set site_area [expr {[[$row getSite] getWidth] * double([[$row getSite] getHeight])}]
}
set used {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    lassign [$inst getLocation] x y
    dict incr used "[expr {($x - [$core xMin]) / $window}],[expr {($y - [$core yMin]) / $window}]" \
        [expr {[$master getWidth] * [$master getHeight]}]
}
proc row_use {x y} {
    set key "[expr {($x - [$::core xMin]) / $::window}],[expr {($y - [$::core yMin]) / $::window}]"
    if {![dict exists $::row_sites $key]} { return 0.0 }
    set used [expr {[dict exists $::used $key] ? [dict get $::used $key] : 0}]
    expr {$used / ([dict get $::row_sites $key] * $::site_area)}
}

# Walk of the tree
set table [open $leaf_table w]
puts $table "leaf,driver,master,x_um,y_um,sinks,spare_sinks,gated,tile,span_um,sram_um,pin_um,spare_um,row_use,slew_ps"
set queue [list [list [[$block findBTerm core_clk] getNet] 0]]
set leaves 0
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated
    set sinks 0
    set spare_sinks 0
    set worst_slew 0.0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend queue [list [[$inst findITerm Y] getNet] $gated]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend queue [list [[$inst findITerm GCLK] getNet] 1]
        } elseif {$pin eq "CLK"} {
            incr sinks
            if {[string match spare_* [$inst getName]]} { incr spare_sinks }
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
            set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
            set worst_slew [expr {max($worst_slew, $slew)}]
        }
    }
    if {!$sinks} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set tile none
    dict for {name box} $tiles {
        lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set tile $name }
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    puts $table [join [list [$net getName] [$inst getName] [[$inst getMaster] getName] \
        [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] \
        $sinks $spare_sinks $gated $tile [format %.2f $span] \
        [nearest $x $y $srams] [nearest $x $y $pins] [nearest $x $y $spare_flops] [format %.3f [row_use $x $y]] [format %.1f $worst_slew]] ,]
    incr leaves
}
close $table
if {!$leaves} { error "clock_leaves: no leaf of core_clk found" }
puts "clock_leaves: $leaves leaves written to $leaf_table"
