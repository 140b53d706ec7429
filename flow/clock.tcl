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

# The branch of a tree, among the drivers nearest a point, whose arrival at
# the slow corner lies nearest the aim. Each um from the driver to the point
# counts wire_cost ps against a branch, since the arrival is read at the
# driver. Returns the net and its arrival.
proc nearest_branch {root x y aim candidates wire_cost} {
    set keyed {}
    foreach entry [lrange [tree_nets $root] 1 end] {
        lassign $entry net depth location
        if {[string match clock_sram_* [$net getName]]} continue
        lassign $location net_x net_y
        lappend keyed [list [expr {abs($net_x - $x) + abs($net_y - $y)}] $net]
    }
    set best $root
    set best_error inf
    set best_arrival 0.0
    foreach entry [lrange [lsort -integer -index 0 $keyed] 0 [expr {$candidates - 1}]] {
        lassign $entry distance net
        set name [$net getName]
        if {![info exists ::branch_arrivals($name)]} {
            set driver [$net getFirstOutput]
            set ::branch_arrivals($name) [rise_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] slow]
        }
        set arrival $::branch_arrivals($name)
        set error [expr {abs($arrival - $aim) + $wire_cost * [ord::dbu_to_microns $distance]}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
            set best_arrival $arrival
        }
    }
    list $best $best_arrival
}

# Moves a feed buffer onto a branch, beside the branch's driver, so that
# the branch carries one small pin more and its registers keep their
# arrival.
proc feed_from_branch {feed net} {
    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
}

# Joins each SRAM clock pin, through a buffer of its own beside the pin and
# a feed buffer beside the branch's driver, to the branch of its own tree
# whose arrival at the slow corner lies nearest the registers' mean arrival
# less the offset and the two buffers' delay. The feed buffer drives the
# long wire, which would otherwise load the branch and delay its registers.
# The wire and the buffers add delay that the branch's own arrival does not
# show, so the arrival at each SRAM pin is measured on estimated wires, and
# an SRAM that misses its aim by more than the tolerance moves to the branch
# that makes up the miss. This repeats for the given number of passes.
proc attach_macro_clocks {pairs offset candidates wire_cost passes tolerance} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_root_buffer]
    set pin_aim [expr {[sample_register_arrival 400] - $offset}]
    set target [expr {$pin_aim - 2 * $::macro_clock_buffer_delay}]
    puts [format "clock: SRAM clock pin aim %.1f ps, first branch target %.1f ps" $pin_aim $target]
    set attached {}
    set index 0
    foreach pair $pairs {
        lassign $pair inst root
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] -> pin_x pin_y
        lassign [nearest_branch $root $pin_x $pin_y $target $candidates $wire_cost] best best_arrival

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
        set feed [odb::dbInst_create $block $master clock_sram_feed_$index]
        set feed_net [odb::dbNet_create $block clock_sram_branch_$index]
        $feed_net setSigType CLOCK
        [$feed findITerm Y] connect $feed_net
        [$buffer findITerm A] connect $feed_net
        feed_from_branch $feed $best
        puts [format "clock: %s joins %s at %.1f ps through clock_sram_feed_%d and clock_sram_buffer_%d" \
            [$inst getName] [$best getName] $best_arrival $index $index]
        lappend attached [list $inst $root $feed $best_arrival]
        incr index
    }

    # Passes on measured arrivals
    for {set pass 1} {$pass <= $passes} {incr pass} {
        estimate_parasitics -placement
        array unset ::branch_arrivals
        set moved 0
        set next {}
        foreach record $attached {
            lassign $record inst root feed branch_arrival
            set arrival [rise_arrival "[$inst getName]/clk" slow]
            set miss [expr {$arrival - $pin_aim}]
            if {abs($miss) > $tolerance} {
                lassign [[$inst findITerm clk] getAvgXY] -> pin_x pin_y
                set aim [expr {$branch_arrival - $miss}]
                lassign [nearest_branch $root $pin_x $pin_y $aim $candidates $wire_cost] best best_arrival
                if {$best ne [[$feed findITerm A] getNet]} {
                    feed_from_branch $feed $best
                    set branch_arrival $best_arrival
                    incr moved
                }
                puts [format "clock: pass %d, %s at %.1f ps, %+.1f ps from its aim, joins %s at %.1f ps" \
                    $pass [$inst getName] $arrival $miss [$best getName] $best_arrival]
            }
            lappend next [list $inst $root $feed $branch_arrival]
        }
        set attached $next
        puts "clock: pass $pass moved $moved SRAM clock buffers"
        if {!$moved} break
    }
    estimate_parasitics -placement
    foreach record $attached {
        set inst [lindex $record 0]
        puts [format "clock: %s clock pin at %.1f ps against the aim of %.1f ps" [$inst getName] \
            [rise_arrival "[$inst getName]/clk" slow] $pin_aim]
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
