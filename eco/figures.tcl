# ============================================================================
# figures.tcl
# Cells, spares, clock tree and failing endpoints of a round
# ============================================================================

# A placed logic cell, as the stage summaries and sign-off count them:
# neither macro, tap, filler nor decap.
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} { return 0 }
    if {[string match DECAP* [$master getName]]} { return 0 }
    return 1
}

# A spare cell of the base, spare_<group>_<kind>
proc spare_cell {inst} {
    regexp {^spare_\d+_} [$inst getName]
}

# An instance by its timing name, whose brackets the database may escape
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# A master's name without its flavour, so that a swap keeps the key and a
# new size does not.
proc size_key {name} {
    regsub {_ASAP7_75t_(L|SL|R)$} $name {} key
    return $key
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Buffers, inverters and clock gates reached from the clock ports through
# clock inputs, below the gates too. Registers and macros end the walk.
proc clock_tree_cells {clock_ports} {
    set block [ord::get_db_block]
    set cells {}
    set queue {}
    foreach port $clock_ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                continue
            }
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] $inst
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    dict values $cells
}

# ----------------------------------------------------------------------------
# Cells and their changes
# ----------------------------------------------------------------------------
# Master, place and orientation of every logic cell, by name
proc placement_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![logic_cell $inst]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Counts what changed since a snapshot. A cell whose place and size both
# changed counts in both, as sign-off's frozen figures count it. Sign-off
# counts the spares as cells too, so they stay in every count, and are also
# counted apart with those of them that changed.
proc placement_changes {start} {
    set db [ord::get_db]
    set counts [dict create cells 0 slvt 0 area 0.0 start_area 0.0 added 0 removed 0 swapped 0 resized 0 moved 0 changed 0 \
                    spares 0 spare_area 0.0 spares_changed 0]
    set seen {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![logic_cell $inst]} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        dict incr counts cells
        if {[string match *_SL $master]} { dict incr counts slvt }
        dict set counts area [expr {[dict get $counts area] + [master_area [$inst getMaster]]}]
        if {[spare_cell $inst]} {
            dict incr counts spares
            dict set counts spare_area [expr {[dict get $counts spare_area] + [master_area [$inst getMaster]]}]
        }
        if {![dict exists $start $name]} {
            dict incr counts added
            dict incr counts changed
            continue
        }
        dict set seen $name 1
        lassign [dict get $start $name] old_master x y orient
        set changed 0
        if {$old_master ne $master} {
            dict incr counts [expr {[size_key $old_master] eq [size_key $master] ? "swapped" : "resized"}]
            set changed 1
        }
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            dict incr counts moved
            set changed 1
        }
        if {$changed} {
            dict incr counts changed
            if {[spare_cell $inst]} { dict incr counts spares_changed }
        }
    }
    dict for {name entry} $start {
        dict set counts start_area [expr {[dict get $counts start_area] + [master_area [$db findMaster [lindex $entry 0]]]}]
        if {![dict exists $seen $name]} {
            dict incr counts removed
            dict incr counts changed
        }
    }
    return $counts
}

# ----------------------------------------------------------------------------
# Spare cells apart
# ----------------------------------------------------------------------------
# Placed cells and cell area without the spares, and of the spares
proc cell_figures {} {
    set figures [dict create cells 0 area 0.0 spares 0 spare_area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![logic_cell $inst]} continue
        set keys [expr {[spare_cell $inst] ? {spares spare_area} : {cells area}}]
        dict incr figures [lindex $keys 0]
        dict set figures [lindex $keys 1] [expr {[dict get $figures [lindex $keys 1]] + [master_area [$inst getMaster]]}]
    }
    return $figures
}

# The design's power at one scene, in groups of internal, switching,
# leakage and total power: all, sequential, combinational, clock, macro
# and pad. The groups must add up to the whole.
proc power_groups {scene} {
    set figures [sta::design_power $scene]
    if {[llength $figures] != 24} { error "power: [llength $figures] figures, not 24" }
    set groups {}
    foreach name {all sequential combinational clock macro pad} index {0 4 8 12 16 20} {
        dict set groups $name [lrange $figures $index [expr {$index + 3}]]
    }
    set parts [tcl::mathop::+ {*}[lmap name {sequential combinational clock macro pad} { lindex [dict get $groups $name] 3 }]]
    set whole [lindex [dict get $groups all] 3]
    if {abs($parts - $whole) > 1e-3 * $whole} { error "power: the groups add up to $parts W against $whole W" }
    return $groups
}

proc add_power {sum figures} { lmap a $sum b $figures { expr {$a + $b} } }

# Leakage and clock power at one scene, with the spares' part, in watts.
# The spare flops load the core_clk tree. A tree cell whose loads are all
# spare flops or such cells counts whole for the spares, and of a shared
# net the spares take the share of its driver's switching power that their
# clock pins hold of the net's capacitance. The spare flops' own power lies
# in the sequential group and is given apart.
proc spare_power {scene} {
    set block [ord::get_db_block]
    set groups [power_groups $scene]
    set spares {0.0 0.0 0.0 0.0}
    set flops {0.0 0.0 0.0 0.0}
    set spare_flops {}
    foreach inst [$block getInsts] {
        if {![spare_cell $inst]} continue
        set figures [sta::instance_power [sta::find_instance [$inst getName]] $scene]
        set spares [add_power $spares $figures]
        if {[string match *_flop [$inst getName]]} {
            set flops [add_power $flops $figures]
            dict set spare_flops [$inst getName] 1
        }
    }

    # Tree cells, deepest first, so that a cell is judged after its loads
    set tree {}
    set order {}
    foreach inst [clock_tree_cells core_clk] {
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        dict set tree [$inst getName] [[$inst findITerm $pin] getNet]
        lappend order [$inst getName]
    }
    set only {}
    set clock {0.0 0.0 0.0 0.0}
    set whole_cells 0
    foreach name [lreverse $order] {
        set net [dict get $tree $name]
        set spare_load 0.0
        set other_load 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [[$iterm getInst] getName]
                if {[dict exists $spare_flops $load] || [dict exists $only $load]} {
                    set port [get_property [sta::find_pin $load/[[$iterm getMTerm] getName]] liberty_port]
                    set spare_load [expr {$spare_load + [get_property $port capacitance]}]
                } else {
                    incr other_load
                }
            }
        }
        if {$spare_load == 0.0} continue
        set figures [sta::instance_power [sta::find_instance $name] $scene]
        if {!$other_load} {
            dict set only $name 1
            set clock [add_power $clock $figures]
            incr whole_cells
            continue
        }
        set net_load [get_property [sta::find_net [$net getName]] capacitance]
        if {$net_load <= 0.0} { error "power: clock net [$net getName] has no capacitance" }
        set switching [expr {[lindex $figures 1] * $spare_load / $net_load}]
        set clock [add_power $clock [list 0.0 $switching 0.0 $switching]]
    }
    dict create leakage [lindex [dict get $groups all] 2] spare_leakage [expr {[lindex $spares 2] + [lindex $clock 2]}] \
        clock [lindex [dict get $groups clock] 3] spare_clock [lindex $clock 3] spare_tree_cells $whole_cells \
        sequential [lindex [dict get $groups sequential] 3] spare_flops [lindex $flops 3] \
        total [lindex [dict get $groups all] 3] spares [lindex $spares 3]
}

# Writes the cells, and the leakage and clock power of each scene, with
# the spares apart.
proc report_spare_figures {report} {
    set cells [cell_figures]
    puts $report [format "  placed cells %d without spares in %.1f um2, spares %d in %.1f um2" \
        [dict get $cells cells] [dict get $cells area] [dict get $cells spares] [dict get $cells spare_area]]
    foreach scene [sta::scenes] {
        set power [spare_power $scene]
        dict with power {
            puts $report [format "  leakage at %s %.1f uW, spares %.1f uW, without spares %.1f uW" [$scene name] \
                [expr {1e6 * $leakage}] [expr {1e6 * $spare_leakage}] [expr {1e6 * ($leakage - $spare_leakage)}]]
            puts $report [format "  clock tree power at %s %.3f mW, for the spare flops %.3f mW with %d tree cells of their own, without spares %.3f mW" \
                [$scene name] [expr {1e3 * $clock}] [expr {1e3 * $spare_clock}] $spare_tree_cells [expr {1e3 * ($clock - $spare_clock)}]]
            puts $report [format "  spare flops' own power at %s %.3f mW of the sequential %.3f mW, all spares %.3f mW of %.3f mW" \
                [$scene name] [expr {1e3 * $spare_flops}] [expr {1e3 * $sequential}] [expr {1e3 * $spares}] [expr {1e3 * $total}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------
# Unit of an endpoint or start point, from its flattened name: the lane, its
# unit and the unit's own part, a top-level unit, or the ports.
proc path_unit {name} {
    set slash [string last / $name]
    if {$slash < 0} { return ports }
    set parts [split [string range $name 0 [expr {$slash - 1}]] .]
    if {[regexp {^gen_lane\[(\d+)\]$} [lindex $parts 0] -> lane]} {
        set unit [lindex $parts 2]
        if {![string match u_* $unit] || [llength $parts] < 4} { return "lane $lane" }
        set unit "lane $lane [string range $unit 2 end]"
        if {[llength $parts] > 4 && [string match u_* [lindex $parts 3]]} { append unit " [string range [lindex $parts 3] 2 end]" }
        return $unit
    }
    set unit [lindex $parts 0]
    if {![string match u_* $unit] || [llength $parts] < 2} { return top }
    string range $unit 2 end
}

proc macro_pin {name} {
    set slash [string last / $name]
    if {$slash < 0} { return 0 }
    set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# Path class: input or output port, macro, clock gate enable, or register
# to register.
proc path_class {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    if {[string first / $start] < 0} { return input }
    if {[string first / $end] < 0} { return output }
    if {[macro_pin $start] || [macro_pin $end]} { return macro }
    set inst [find_inst [string range $end 0 [expr {[string last / $end] - 1}]]]
    if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} { return "clock gate" }
    return register
}

# The failing setup endpoints, worst first, one path each
proc failing_paths {slack} {
    find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack -sort_by_slack
}

# Writes the failing setup endpoints by unit and by path class, the hold
# figures, and the cells and power with the spares apart, under a title.
proc report_endpoints {file title} {
    set units {}
    set classes {}
    set count 0
    foreach path_end [failing_paths 0] {
        set slack [get_property $path_end slack]
        if {$slack >= 0} continue
        incr count
        set end [get_full_name [get_property $path_end endpoint]]
        set unit [path_unit $end]
        if {$unit eq "ports"} { set unit [path_unit [get_full_name [get_property $path_end startpoint]]] }
        foreach {table key} [list units $unit classes [path_class $path_end]] {
            set entry [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0.0 0.0}}]
            lassign $entry number worst total
            dict set $table $key [list [incr number] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
        }
    }

    set report [open $file a]
    puts $report "$title"
    puts $report [format "  setup worst %.1f ps at SS, %.1f ps at FF, TNS %.1f ps, %d failing endpoints" \
        [sta::time_sta_ui [hook_worst_slack slow max]] [sta::time_sta_ui [hook_worst_slack fast max]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $count]
    puts $report [format "  hold worst %.1f ps at FF, %.1f ps at SS, %d failing endpoints" \
        [sta::time_sta_ui [hook_worst_slack fast min]] [sta::time_sta_ui [hook_worst_slack slow min]] \
        [sta::endpoint_violation_count min]]
    foreach {table heading} {units unit classes class} {
        puts $report [format "  %-30s %9s %10s %11s" $heading endpoints worst_ps tns_ps]
        foreach key [lsort [dict keys [set $table]]] {
            lassign [dict get [set $table] $key] number worst total
            puts $report [format "  %-30s %9d %10.1f %11.1f" $key $number $worst $total]
        }
    }
    report_spare_figures $report
    puts $report ""
    close $report
}

# ----------------------------------------------------------------------------
# Port reference
# ----------------------------------------------------------------------------
# The register that the port budgets count from, and the mean clock arrival
# of the registers at each corner, in ps.
proc report_port_reference {file} {
    set report [open $file a]
    foreach clock {core_clk reg_clk} {
        set reference [at_mean_arrival $clock]
        if {[llength $reference] != 4} { error "round: no port reference register for $clock" }
        set pin [lindex $reference 3]
        puts $report "Port reference of $clock: [get_full_name $pin]"
        foreach corner $::corners {
            with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
            if {![regexp "\\($clock \\^\\) r\\s+(\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
                error "round: no rising $clock arrival at the port reference"
            }
            puts $report [format "  at %-5s mean register arrival %7.1f ps, port reference %7.1f ps" $corner \
                [mean_clock_arrival $clock $corner] [expr {($early + $late) / 2}]]
        }
    }
    close $report
}
