# ============================================================================
# hold_buffers.tcl
# Hold buffers counted by class, with their area
# ============================================================================

# Hold repair names its buffers hold<N>. A buffer has one input, so the hold
# buffers form trees, and a chain is one such tree, a maximal run of hold
# buffers in series with any branches it has. Its source is the driver of
# its head's input net, a cell's output pin or an input port, and its sinks
# are the input pins and output ports on its nets that are not hold buffers.
# Every buffer of a chain takes the class of the chain, the first that holds
# in this order.
#
#   1  scan link                  a sink is a scan flop's SI pin, directly or
#                                 through more buffers and inverters
#   2  behind bu_data             the source is a bu_data port, or the port
#                                 buffer that reaches one through hold
#                                 buffers alone
#   3  into SRAM inputs           a sink is an SRAM pin, directly or through
#                                 one buffer or inverter
#   4  buffer or inverter into D  the source is a buffer or inverter and a
#                                 sink is a flop's D pin
#   5  one OAI22 into D           the source is an OAI22 and a sink is a
#                                 flop's D pin, or a sink is an OAI22 input
#                                 whose output drives a D pin
#   6  flop into logic            the source is a flop's output
#   7  other                      anything else, listed by source cell kind
#
# Most SRAM inputs hang on an inverter behind a register's QN, and repair
# puts the buffers in front of that inverter, so class 3 looks through one.
# The classes must add up to the hold buffers found, and a database without
# hold buffers is an error. Area is each cell's outline, and class 3 is also
# counted by the SRAM that its sinks reach.
#
# Spare cells (spare_<group>_<kind>) are never hold buffers, even where a
# metal-only ECO has put a spare buffer or delay cell into a path for hold.
# They are left out of the logic cells and counted apart by kind, with the
# ones whose output drives a net, and so are in use.

set input_db $::env(INPUT_DB)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
read_db $input_db
set block [ord::get_db_block]

# Cell kinds of the ASAP7 library
proc spare {inst} { regexp {^spare_\d+_} [$inst getName] }
proc hold_buffer {inst} { expr {[regexp {^hold\d+$} [$inst getName]] && ![spare $inst]} }
proc master_name {inst} { [$inst getMaster] getName }
proc flop {inst} { regexp {^(SDF|DFF|ASYNC_DFF)} [master_name $inst] }
proc scan_flop {inst} { regexp {^SDF} [master_name $inst] }
proc buffer_or_inverter {inst} { regexp {^(BUF|INV|HB|CKINV)} [master_name $inst] }
proc sram {inst} { [$inst getMaster] isBlock }
proc oai22 {inst} { regexp {^OAI22} [master_name $inst] }
proc cell_kind {master} { regsub {x\d+(p\d+)?f?$} [regsub {_ASAP7_75t_\w+$} $master {}] {} }
proc pin_name {iterm} { [$iterm getMTerm] getName }
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc signal_loads {net} {
    if {$net eq "NULL"} { return {} }
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set iterm
    }
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# The input port behind a net, through hold buffers alone
proc input_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![hold_buffer [$driver getInst]]} break
        set net [input_net [$driver getInst]]
    }
    return ""
}

# Whether a load pin is a scan input, or leads to one through buffers and
# inverters
proc reaches_scan_input {iterm} {
    set queue [list $iterm]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set inst [$iterm getInst]
        if {[scan_flop $inst] && [pin_name $iterm] eq "SI"} { return 1 }
        if {![buffer_or_inverter $inst] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        lappend queue {*}[signal_loads [output_net $inst]]
    }
    return 0
}

proc drives_pin {inst test pin} {
    foreach load [signal_loads [output_net $inst]] {
        if {[$test [$load getInst]] && ($pin eq "*" || [pin_name $load] eq $pin)} { return 1 }
    }
    return 0
}

# Spare cells by kind, the two inverters, NANDs and NORs of a group as one
set spare_counts {}
set spare_areas {}
set spare_used {}
foreach inst [$block getInsts] {
    if {![spare $inst]} continue
    regexp {^spare_\d+_(.+?)(_\d+)?$} [$inst getName] -> kind
    dict incr spare_counts $kind
    dict set spare_areas $kind [expr {([dict exists $spare_areas $kind] ? [dict get $spare_areas $kind] : 0.0) + [cell_area $inst]}]
    if {$kind ni {tie_high tie_low flop} && [output_net $inst] ne "NULL"} { dict incr spare_used $kind }
}

# Hold buffers
set hold_buffers 0
set logic_cells 0
set logic_area 0.0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![spare $inst]} {
        incr logic_cells
        set logic_area [expr {$logic_area + [cell_area $inst]}]
    }
    if {![hold_buffer $inst]} continue
    if {![regexp {^(BUF|HB)} [$master getName]]} {
        error "hold_buffers: [$inst getName] is a [$master getName], not a buffer"
    }
    incr hold_buffers
    set hold_area [expr {$hold_area + [cell_area $inst]}]
    dict incr hold_masters [$master getName]
}
if {!$hold_buffers} {
    error "hold_buffers: no hold buffers (instances hold<N>) in $input_db"
}

# Chains and their classes
set class_names {
    1 "scan link"
    2 "behind bu_data"
    3 "into SRAM inputs"
    4 "buffer or inverter into D"
    5 "one OAI22 into D"
    6 "flop into logic"
    7 "other"
}
set buffers {}
set areas {}
set chains {}
set srams {}
set sources {}
set through {}
foreach head [$block getInsts] {
    if {![hold_buffer $head]} continue
    set head_net [input_net $head]
    set driver [expr {$head_net eq "NULL" ? "NULL" : [$head_net getFirstOutput]}]
    if {$driver ne "NULL" && [hold_buffer [$driver getInst]]} continue

    # Source
    set port [expr {$head_net eq "NULL" ? "" : [input_port $head_net]}]
    if {$driver ne "NULL"} {
        set source [$driver getInst]
        set source_master [master_name $source]
    } elseif {$port ne ""} {
        set source NULL
        set source_master "port [regsub {\[.*$} $port {}]"
    } else {
        set source NULL
        set source_master "no driver"
    }

    # Buffers and sinks
    set size 0
    set area 0.0
    set sinks {}
    set queue [list $head]
    while {[llength $queue]} {
        set queue [lassign $queue buffer]
        incr size
        set area [expr {$area + [cell_area $buffer]}]
        set net [output_net $buffer]
        foreach load [signal_loads $net] {
            if {[hold_buffer [$load getInst]]} {
                lappend queue [$load getInst]
            } else {
                lappend sinks $load
            }
        }
    }

    # Class
    set scan_link 0
    set sram_pin 0
    set sram_behind 0
    set sram_names {}
    set d_pin 0
    set oai22_before_d 0
    foreach sink $sinks {
        set inst [$sink getInst]
        if {[reaches_scan_input $sink]} { set scan_link 1 }
        if {[sram $inst]} {
            set sram_pin 1
            lappend sram_names [$inst getName]
        }
        if {[buffer_or_inverter $inst] && [drives_pin $inst sram *]} {
            set sram_behind 1
            foreach load [signal_loads [output_net $inst]] {
                if {[sram [$load getInst]]} { lappend sram_names [[$load getInst] getName] }
            }
        }
        if {[flop $inst] && [pin_name $sink] eq "D"} { set d_pin 1 }
        if {[oai22 $inst] && [drives_pin $inst flop D]} { set oai22_before_d 1 }
    }
    if {$source ne "NULL"} {
        set behind_port [expr {[buffer_or_inverter $source] ? [input_port [input_net $source]] : ""}]
    } else {
        set behind_port $port
    }
    if {$scan_link} {
        set class 1
    } elseif {[string match {bu_data\[*} $behind_port]} {
        set class 2
    } elseif {$sram_pin || $sram_behind} {
        set class 3
        if {!$sram_pin} { dict incr through 3 $size }
        dict incr srams [lindex [lsort $sram_names] 0] $size
    } elseif {$source ne "NULL" && [buffer_or_inverter $source] && $d_pin} {
        set class 4
    } elseif {($source ne "NULL" && [oai22 $source] && $d_pin) || $oai22_before_d} {
        set class 5
    } elseif {$source ne "NULL" && [flop $source]} {
        set class 6
    } else {
        set class 7
        set source_master [cell_kind $source_master]
    }
    dict incr buffers $class $size
    dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
    dict incr chains $class
    set previous [expr {[dict exists $sources $class $source_master] ? [dict get $sources $class $source_master] : 0}]
    dict set sources $class $source_master [expr {$previous + $size}]
}

# Check of the sum
set sum 0
foreach class [dict keys $class_names] {
    if {[dict exists $buffers $class]} { incr sum [dict get $buffers $class] }
}
if {$sum != $hold_buffers} {
    error "hold_buffers: the classes hold $sum buffers against $hold_buffers hold buffers"
}

# Report
proc commonest {counts limit} {
    set pairs [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {key value} $counts { list $key $value }]]]
    join [lmap pair [lrange $pairs 0 [expr {$limit - 1}]] { format "%s %d" {*}$pair }] ", "
}

set area_sum [tcl::mathop::+ 0.0 {*}[dict values $areas]]
if {abs($area_sum - $hold_area) > 0.01} {
    error [format "hold_buffers: the classes hold %.2f um2 against %.2f um2 of hold buffers" $area_sum $hold_area]
}

set report [open $stage_dir/hold_buffers.rpt w]
puts $report "Hold buffers of $input_db"
puts $report [format "%d hold buffers, %.1f%% of %d logic cells (standard cells without fill, decap, taps and spares)" \
    $hold_buffers [expr {100.0 * $hold_buffers / $logic_cells}] $logic_cells]
puts $report [format "%.1f um2 of hold buffers, %.1f%% of %.1f um2 of logic cells" \
    $hold_area [expr {100.0 * $hold_area / $logic_area}] $logic_area]
set spare_total [tcl::mathop::+ 0 {*}[dict values $spare_counts]]
set spare_area [tcl::mathop::+ 0.0 {*}[dict values $spare_areas]]
puts $report [format "%d spare cells in %.1f um2 apart from these, none counted as a hold buffer" $spare_total $spare_area]
puts $report "\nBuffers, share of the hold buffers, area and chains by class"
dict for {class name} $class_names {
    set count [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
    set area [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    set chain_count [expr {[dict exists $chains $class] ? [dict get $chains $class] : 0}]
    puts $report [format "%d  %-26s %6d  %5.1f%%  %7.1f um2  %5d chains" $class $name $count \
        [expr {100.0 * $count / $hold_buffers}] $area $chain_count]
}
puts $report [format "   %-26s %6d  %5.1f%%  %7.1f um2  %5d chains" total $sum 100.0 $area_sum \
    [tcl::mathop::+ {*}[dict values $chains]]]
if {[dict exists $through 3]} {
    puts $report "Of class 3, [dict get $through 3] buffers reach the SRAM through one buffer or inverter."
}

puts $report "\nSpare cells by kind (cells, area, in use)"
foreach kind [lsort [dict keys $spare_counts]] {
    puts $report [format "   %-26s %6d  %7.1f um2  %5d" $kind [dict get $spare_counts $kind] [dict get $spare_areas $kind] \
        [expr {[dict exists $spare_used $kind] ? [dict get $spare_used $kind] : 0}]]
}
puts $report [format "   %-26s %6d  %7.1f um2  %5d" total $spare_total $spare_area [tcl::mathop::+ 0 {*}[dict values $spare_used]]]

puts $report "\nHold buffers by master"
foreach pair [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {master count} $hold_masters { list $master $count }]]] {
    puts $report [format "   %-26s %6d" {*}$pair]
}
puts $report "\nClass 3 by the SRAM that its sinks reach"
foreach pair [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {name count} $srams { list $name $count }]]] {
    puts $report [format "   %-50s %6d" {*}$pair]
}

puts $report "\nCommonest source masters by buffers, classes 1 to 6"
foreach class {1 2 3 4 5 6} {
    if {![dict exists $sources $class]} continue
    puts $report [format "%d  %-26s %s" $class [dict get $class_names $class] [commonest [dict get $sources $class] 3]]
}
if {[dict exists $sources 7]} {
    puts $report "\nClass 7 by source cell kind"
    foreach pair [lsort -integer -decreasing -index 1 [lsort -index 0 [lmap {kind count} [dict get $sources 7] { list $kind $count }]]] {
        puts $report [format "   %-26s %6d" {*}$pair]
    }
}
close $report
puts "hold_buffers: $hold_buffers hold buffers in [tcl::mathop::+ {*}[dict values $chains]] chains, report $stage_dir/hold_buffers.rpt"
