# ============================================================================
# clock.tcl
# Macro clock branches and clock arrival reports
# ============================================================================

# Takes each SRAM's clock pin off its net, and returns the pairs of macro and
# net so that the pins can join the built tree.
proc detach_macro_clocks {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        lappend pairs [list $inst [$pin getNet]]
        $pin disconnect
    }
    return $pairs
}

# The nets of the tree below a root net, each with its depth in buffers and
# the location of its driver.
proc tree_nets {root} {
    set found [list [list $root 0 {}]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match ICG* $master]} continue
            if {[string match ICG* $master] && [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
            set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
            set child [$output getNet]
            if {$child eq "NULL" || [string match ICG* $master]} continue
            lappend found [list $child [expr {$depth + 1}] [$inst getLocation]]
            lappend queue [list $child [expr {$depth + 1}]]
        }
    }
    return $found
}

# The latest arrival of a rising clock edge at a pin, at one corner.
proc rise_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
        error "clock: no rising arrival at $pin"
    }
    return $arrival
}

# Mean rising arrival at the slow corner over an even sample of the
# registers' clock pins.
proc sample_register_arrival {count} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend pins "[$inst getName]/CLK" }
    }
    set step [expr {max(1, [llength $pins] / $count)}]
    set sum 0.0
    set taken 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set sum [expr {$sum + [rise_arrival [lindex $pins $index] slow]}]
        incr taken
    }
    return [expr {$sum / $taken}]
}

# Joins each SRAM clock pin, through a buffer of its own beside the pin, to
# the branch of its own tree whose arrival at the slow corner lies nearest
# the registers' mean arrival less the offset and the buffer's delay.
# Branches are sought among the drivers nearest the pin, and each um from
# the driver to the pin counts wire_cost ps against a branch, since the
# arrival is read at the driver. The branch's driver takes the root
# buffer's size, since the wire to the SRAM's buffer may be long.
proc attach_macro_clocks {pairs offset candidates wire_cost} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_root_buffer]
    set target [expr {[sample_register_arrival 400] - $offset - $::macro_clock_buffer_delay}]
    puts [format "clock: SRAM clock branch target %.1f ps" $target]
    set index 0
    foreach pair $pairs {
        lassign $pair inst root
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] -> pin_x pin_y
        set keyed {}
        foreach entry [lrange [tree_nets $root] 1 end] {
            lassign $entry net depth location
            lassign $location x y
            lappend keyed [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
        }
        set best $root
        set best_error inf
        set best_arrival 0.0
        foreach entry [lrange [lsort -integer -index 0 $keyed] 0 [expr {$candidates - 1}]] {
            lassign $entry distance net
            set driver [$net getFirstOutput]
            set name [$net getName]
            if {![info exists ::branch_arrivals($name)]} {
                set ::branch_arrivals($name) [rise_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] slow]
            }
            set arrival $::branch_arrivals($name)
            set error [expr {abs($arrival - $target) + $wire_cost * [ord::dbu_to_microns $distance]}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
                set best_arrival $arrival
            }
        }

        # Buffer beside the pin, outside the macro's halo on its pin side
        set gap [ord::microns_to_dbu [expr {$::macro_halo + 1.0}]]
        set macro_box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set buffer_x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
        } else {
            set buffer_x [expr {[$macro_box xMax] + $gap}]
        }
        set buffer [odb::dbInst_create $block $master clock_sram_buffer_$index]
        $buffer setLocation $buffer_x $pin_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        [$buffer findITerm A] connect $best

        set output [$best getFirstOutput]
        if {$output ne "NULL"} {
            set driver [$output getInst]
            set driver_master [[$driver getMaster] getName]
            if {[string match BUF* $driver_master] && $driver_master ne $::clock_root_buffer} {
                $driver swapMaster $master
            }
        }
        puts [format "clock: %s joins %s at %.1f ps through clock_sram_buffer_%d" [$inst getName] [$best getName] $best_arrival $index]
        incr index
    }
}

# Clock latency and skew, and the arrival at each SRAM clock pin.
proc report_clock_arrivals {file} {
    set report [open $file w]
    foreach command {
        {report_clock_latency -digits 1}
        {report_clock_skew -digits 1}
        {report_clock_skew -hold -digits 1}
    } {
        with_output_to_variable text { eval $command }
        puts $report $text
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach corner $::corners {
            with_output_to_variable text { report_arrival -scene $corner -digits 1 [$inst getName]/clk }
            puts $report "[$inst getName]/clk $corner\n$text"
        }
    }
    close $report
}
