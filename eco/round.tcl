# ============================================================================
# round.tcl
# One B0 timing ECO round on a routed database
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]
set round $::env(ECO_ROUND)
set ::CORE_PERIOD $::env(CORE_PERIOD)
set corners {slow fast}
source [file join $eco_dir .. flow setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/tiles.tcl
source $eco_dir/settings.tcl
source $eco_dir/figures.tcl
set report_file $stage_dir/round.rpt
file delete $report_file $stage_dir/summary.rpt

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics of the routed database
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing {*}$extract_options

# Port budgets count from the mean arrival of the extracted tree, so the
# constraints are read again once the wires are extracted.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_port_reference $report_file
report_stage start
report_endpoints $report_file "Round $round start, core_clk at $::CORE_PERIOD ps"

# ----------------------------------------------------------------------------
# Start state and budgets
# ----------------------------------------------------------------------------
# Every change is counted against the round's limits before it is made, so
# the round stops adding changes at its cap. A new size counts twice, since
# legalization may also move the cell.
set db [ord::get_db]
set start [placement_snapshot]
set placed [dict size $start]
set start_area 0.0
set slvt 0
dict for {name entry} $start {
    set start_area [expr {$start_area + [master_area [$db findMaster [lindex $entry 0]]]}]
    if {[string match *_SL [lindex $entry 0]]} { incr slvt }
}
set change_budget [expr {int($eco_change_limit * $placed)}]
set area_budget [expr {$eco_area_limit * $start_area}]
set slvt_budget [expr {int($eco_slvt_cap * $placed)}]
set spent 0
set area_added 0.0
set capped {}
set hold_rejects 0
set kept {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is frozen, so its cells are fixed and held before anything can
# legalize or resize them.
set tree [clock_tree_cells {core_clk reg_clk}]
foreach inst $tree {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
puts "round: [llength $tree] clock tree cells fixed"

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
proc barred {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Masters by function and flavour, for new sizes
set sizes {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp {^(.+?)x\d*p?\d+f?_ASAP7_75t_(L|SL)$} $name -> function flavour] || [barred $name]} continue
        dict lappend sizes "$function $flavour" $master
    }
}

proc changeable {inst} {
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![logic_cell $inst]} { return 0 }
    set master [[$inst getMaster] getName]
    foreach pattern $::eco_fixed_masters {
        if {[string match $pattern $master]} { return 0 }
    }
    return 1
}

# Cells of the worst path to an endpoint, slowest first, and its nets,
# longest wire delay first, each as that delay, its load pin and its driver.
proc worst_path {endpoint} {
    set path_end [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
    set cells {}
    set nets {}
    set previous {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        set slash [string last / $name]
        set inst [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
        if {$previous ne ""} {
            lassign $previous previous_inst previous_arrival previous_pin
            if {$inst ne "" && $inst eq $previous_inst} {
                lappend cells [list [expr {$arrival - $previous_arrival}] [find_inst $inst]]
            } elseif {$inst ne ""} {
                lappend nets [list [expr {$arrival - $previous_arrival}] $pin $previous_pin]
            }
        }
        set previous [list $inst $arrival $pin]
    }
    list [lmap entry [lsort -real -decreasing -index 0 $cells] { lindex $entry 1 }] \
        [lsort -real -decreasing -index 0 $nets]
}

proc output_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        get_pins [string map {[ \\[ ] \\] * \\*} "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
}

proc hold_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Worst setup slack through the drivers of a cell's inputs and through its
# outputs. A larger cell loads its drivers, which slows every other path
# through them.
proc driver_pins {inst} {
    set pins [output_pins $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set name "[[$other getInst] getName]/[[$other getMTerm] getName]"
            lappend pins [get_pins [string map {[ \\[ ] \\] * \\*} $name]]
        }
    }
    return $pins
}

proc setup_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# Changes a cell to each candidate master in turn and keeps the one that
# gives the most setup slack, the worse of the endpoint's and that through
# the cell's drivers, if it gains any and leaves hold at FF at the margin or
# no worse than it was. Returns 1 if a master was
# kept.
proc try_masters {inst candidates endpoint cost} {
    set old [$inst getMaster]
    set pins [output_pins $inst]
    set hold_before [hold_slack $pins]
    set drivers [driver_pins $inst]
    set slack_before [expr {min([get_property $endpoint slack_max], [setup_slack $drivers])}]
    set best {}
    set best_slack $slack_before
    foreach master $candidates {
        set area [expr {[master_area $master] - [master_area $old]}]
        if {$::area_added + $area > $::area_budget} { dict set ::capped area 1; continue }
        if {![replace_cell [$inst getName] [$master getName]]} continue
        set hold [hold_slack $pins]
        set slack [expr {min([get_property $endpoint slack_max], [setup_slack $drivers])}]
        if {$hold < $::eco_hold_margin && $hold < $hold_before} {
            incr ::hold_rejects
        } elseif {$slack > $best_slack + 0.05} {
            set best $master
            set best_slack $slack
        }
        replace_cell [$inst getName] [$old getName]
    }
    if {$best eq ""} { return 0 }
    replace_cell [$inst getName] [$best getName]
    incr ::spent $cost
    set ::area_added [expr {$::area_added + [master_area $best] - [master_area $old]}]
    if {[string match *_SL [$best getName]] && ![string match *_SL [$old getName]]} { incr ::slvt }
    dict set ::kept [$inst getName] [$best getName]
    return 1
}

# One move on one cell or net of a failing path
proc try_move {move item endpoint} {
    if {$::spent + ($move in {size slew} ? 2 : 1) > $::change_budget} { dict set ::capped changes 1; return 0 }
    switch $move {
        swap {
            set name [[$item getMaster] getName]
            if {![string match *_ASAP7_75t_L $name]} { return 0 }
            if {$::slvt >= $::slvt_budget} { dict set ::capped slvt 1; return 0 }
            set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
            if {$twin eq "NULL" || [barred [$twin getName]]} { return 0 }
            return [try_masters $item [list $twin] $endpoint 1]
        }
        size -
        slew {
            set old [$item getMaster]
            if {![regexp {^(.+?)x\d*p?\d+f?_ASAP7_75t_(L|SL)$} [$old getName] -> function flavour]} { return 0 }
            set candidates {}
            foreach key [lsort -unique [list "$function $flavour" "$function SL"]] {
                if {![dict exists $::sizes $key]} continue
                foreach master [dict get $::sizes $key] {
                    if {[$master getWidth] <= [$old getWidth] || [size_key [$master getName]] eq [size_key [$old getName]]} continue
                    if {[string match *_SL [$master getName]] && ![string match *_SL [$old getName]] && $::slvt >= $::slvt_budget} continue
                    lappend candidates $master
                }
            }
            return [try_masters $item $candidates $endpoint 2]
        }
        buffer {
            lassign $item delay load driver
            set buffer_master [[ord::get_db] findMaster $::eco_buffer_cell]
            set area [master_area $buffer_master]
            if {$::area_added + $area > $::area_budget} { dict set ::capped area 1; return 0 }
            set load_name [get_full_name $load]
            set driver_name [get_full_name $driver]
            if {[string first / $load_name] < 0} { return 0 }
            set distance [expr {abs([lindex [pin_location $load_name] 0] - [lindex [pin_location $driver_name] 0]) \
                + abs([lindex [pin_location $load_name] 1] - [lindex [pin_location $driver_name] 1])}]
            if {$delay < $::eco_long_net_delay || $distance < $::eco_long_net} { return 0 }
            set slack_before [get_property $endpoint slack_max]
            set buffer [insert_buffer -buffer_cell $::eco_buffer_cell -load_pins [list $load] -buffer_name eco_buffer]
            set buffer [find_inst [get_full_name $buffer]]
            set slack [get_property $endpoint slack_max]
            set hold [hold_slack [output_pins $buffer]]
            if {$slack > $slack_before + 0.05 && $hold >= min($::eco_hold_margin, [hold_slack [list $load]])} {
                incr ::spent
                set ::area_added [expr {$::area_added + $area}]
                dict set ::kept [$buffer getName] $::eco_buffer_cell
                return 1
            }
            remove_inserted_buffer $buffer
            return 0
        }
    }
}

# Location of a pin, or of a port, in microns
proc pin_location {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    }
    set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
    lassign [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Takes a buffer out again and gives its loads back to its input net
proc remove_inserted_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# A cell whose output edge is slower than the slew limit at any corner
proc slow_output {inst} {
    foreach pin [output_pins $inst] {
        if {[get_property $pin slew_max] > $::eco_slew_limit} { return 1 }
    }
    return 0
}

# Failing endpoints are taken worst first, and each gets moves on its worst
# path until it meets the margin or has no cell or net left to try. Slow
# edges are sized on paths within the slew window of the margin too.
foreach move $eco_moves {
    set target [expr {$move eq "slew" ? $eco_setup_margin + $eco_slew_window : $eco_setup_margin}]
    set tried {}
    for {set pass 1} {$pass <= $eco_passes} {incr pass} {
        set made 0
        foreach path_end [failing_paths $target] {
            set endpoint [get_property $path_end endpoint]
            while {[get_property $endpoint slack_max] < $target && ![dict exists $capped changes]} {
                lassign [worst_path $endpoint] cells nets
                if {$move eq "buffer"} {
                    set items $nets
                } else {
                    set items [lmap inst $cells { if {![changeable $inst]} continue; set inst }]
                }
                if {$move eq "slew"} {
                    set items [lmap inst $items { if {![slow_output $inst]} continue; set inst }]
                }
                set gained 0
                foreach item $items {
                    set key [expr {$move eq "buffer" ? [get_full_name [lindex $item 1]] : [$item getName]}]
                    if {[dict exists $tried $key]} continue
                    dict set tried $key 1
                    if {[try_move $move $item $endpoint]} {
                        incr made
                        set gained 1
                        break
                    }
                }
                if {!$gained} break
            }
        }
        puts "round: $move pass $pass kept $made changes, $spent counted of $change_budget"
        if {!$made} break
        set tried {}
    }
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------
# Only new cells and cells of a new size may move. Every other cell is
# locked, and put back to its own status afterwards.
set statuses {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    set name [$inst getName]
    if {![dict exists $start $name] || [$inst getPlacementStatus] in {FIRM FIXED COVER}} continue
    if {[size_key [lindex [dict get $start $name] 0]] ne [size_key [[$inst getMaster] getName]]} continue
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
join_tile_groups
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement

# Nets of every cell that moved, took a new size or is new lose their wires
# and are routed again. A swap keeps the footprint, the pins and the wires.
set touched {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    set name [$inst getName]
    if {[dict exists $start $name]} {
        lassign [dict get $start $name] master x y orient
        if {[size_key $master] eq [size_key [[$inst getMaster] getName]] && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "round: [dict size $touched] nets routed again"
global_route -end_incremental
set route_layers [split $signal_layers -]
detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
    -output_drc $stage_dir/route_drc.rpt

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Router check
set violations [hook_router_drc $stage_dir/round_drc.rpt]

# ----------------------------------------------------------------------------
# Round figures against the limits
# ----------------------------------------------------------------------------
set counts [placement_changes $start]
dict with counts {
    set counted [expr {$added + $removed + $swapped + $resized + $moved}]
    set share [expr {double($counted) / $placed}]
    set growth [expr {($area - $start_area) / $start_area}]
    set slvt_share [expr {double($slvt) / $cells}]
}
set drc_count [tcl::mathop::+ 0 {*}[dict values $violations]]
set faults {}
if {$share > $eco_change_limit} { lappend faults [format "changed or moved %.2f%% of the placed cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $eco_change_limit}]] }
if {$growth > $eco_area_limit} { lappend faults [format "cell area grew %.3f%%, over %.0f%%" [expr {100 * $growth}] [expr {100 * $eco_area_limit}]] }
if {$slvt_share > $eco_slvt_cap} { lappend faults [format "SLVT share %.1f%%, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $eco_slvt_cap}]] }
if {$drc_count} { lappend faults "$drc_count router violations, $violations" }

set report [open $report_file a]
puts $report "Round $round changes against the limits"
dict with counts {
    foreach {label value} [list \
        "placed cells at the start" $placed \
        "cells swapped to SLVT" $swapped \
        "cells resized" $resized \
        "cells added" $added \
        "cells removed" $removed \
        "cells moved" $moved \
        "cells changed or moved" $changed \
        "counted as sign-off counts" [format "%d, %.2f%% (limit %.0f%%)" $counted [expr {100 * $share}] [expr {100 * $eco_change_limit}]] \
        "cell area at the start" [format "%.1f um2" $start_area] \
        "cell area added" [format "%.1f um2, %.3f%% (limit %.0f%%)" [expr {$area - $start_area}] [expr {100 * $growth}] [expr {100 * $eco_area_limit}]] \
        "SLVT share" [format "%d of %d cells, %.2f%% (cap %.0f%%)" $slvt $cells [expr {100 * $slvt_share}] [expr {100 * $eco_slvt_cap}]] \
        "changes refused for hold" $hold_rejects \
        "caps reached" [expr {[dict size $capped] ? [dict keys $capped] : "none"}] \
        "router violations" $drc_count] {
        puts $report [format "  %-28s %s" $label $value]
    }
}
puts $report ""
close $report

if {[llength $faults]} {
    error "round $round: [join $faults {; }]"
}
save_stage round$round

# Timing on extracted wires
extract_parasitics -for_timing {*}$extract_options
report_stage end
report_endpoints $report_file "Round $round end, core_clk at $::CORE_PERIOD ps"
