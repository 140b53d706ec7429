# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

# Replaces each plain flop by the scan flop of the same drive and flavour. The
# new cell keeps the instance name, so registers still pair with the RTL.
# Until the chains are stitched, each scan input takes the flop's own output.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        set loop [dict get $nets QN]
        if {$loop eq "NULL"} { set loop [dict get $nets D] }
        [$scan_inst findITerm SI] connect $loop
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"

    # Synthesis ties the test enable of the clock gates that it infers low.
    # Joined to scan_en, they open in shift, so the flops behind them shift.
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set net [$test_enable getNet]
        if {$net eq $scan_enable} continue
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            error "scan: test enable of [$inst getName] is neither scan_en nor tied low"
        }
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr joined
    }
    puts "scan: $joined clock gates joined to scan_en"
}

# The clock port that reaches a flop, through clock gates and buffers.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return ""
}

# Orders flops along horizontal bands, west to east and back, so that
# neighbours in a chain lie close together.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The flops nearest a port that are not the first stage of a synchronizer.
proc nearest_flops {flops port count} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set keyed {}
    foreach flop $flops {
        if {[string match *stage_0* [$flop getName]]} continue
        lassign [$flop getLocation] flop_x flop_y
        lappend keyed [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop]
    }
    lmap entry [lrange [lsort -integer -index 0 $keyed] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

# Moves a scan output port from its tied driver to the last flop of a chain,
# and removes the tie cells and buffers that no longer drive anything.
proc connect_scan_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm connect $net
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set driver [[lindex [$old getITerms] 0] getInst]
        set input [lsearch -inline -not [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"}
        }] NULL]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old [expr {$input eq "" ? "NULL" : $input}]
    }
}

# Stitches the scan flops into chains by location. The reg_clk flops form
# the last chain, and the core_clk flops share the others evenly, so no chain
# changes clock. No chain ends on the first stage of a synchronizer.
proc stitch_scan_chains {chains band} {
    set block [ord::get_db_block]
    set domains [dict create core_clk {} reg_clk {}]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set source [clock_source $inst]
        if {![dict exists $domains $source]} { error "scan: [$inst getName] is clocked from '$source'" }
        dict lappend domains $source $inst
    }

    # Each chain starts and ends on flops next to the scan pins, since the
    # scan ports keep their budgets in functional mode too.
    set count [expr {$chains - 1}]
    foreach domain {core_clk reg_clk} number [list $count 1] {
        foreach end {tail head} port {"scan_out\[0\]" "scan_in\[0\]"} {
            set pool [dict get $domains $domain]
            set nearest [nearest_flops $pool $port $number]
            dict set ends $domain $end $nearest
            dict set domains $domain [lmap flop $pool { if {$flop in $nearest} continue; set flop }]
        }
    }

    set core [serpentine [dict get $domains core_clk] $band]
    set groups {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $core] / $count}]
        set last [expr {($chain + 1) * [llength $core] / $count - 1}]
        lappend groups [concat [lindex [dict get $ends core_clk head] $chain] [lrange $core $first $last] \
            [lindex [dict get $ends core_clk tail] $chain]]
    }
    lappend groups [concat [dict get $ends reg_clk head] [serpentine [dict get $domains reg_clk] $band] \
        [dict get $ends reg_clk tail]]

    set report [open $::stage_dir/scan_chains.rpt w]
    puts $report "# chain clock flops first_flop last_flop"
    set chain 0
    foreach flops $groups {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $flops {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $previous
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
            }
            set previous [$output getNet]
        }
        connect_scan_output "scan_out\[$chain\]" $previous
        puts "scan: chain $chain holds [llength $flops] flops"
        set clock [expr {$chain < $count ? "core_clk" : "reg_clk"}]
        puts $report [list $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr chain
    }
    close $report
}

# The scan flop whose scan input a net drives, directly or through the
# buffers and inverter pairs that repair put in.
proc next_scan_flop {net} {
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {$depth < 12 && ([string match BUF* $master] || [string match INV* $master])} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue [list $output [expr {$depth + 1}]] }
            }
        }
    }
    return "NULL"
}

# Removes buffers and inverters that drive nothing, and then their drivers
# if these drive nothing either. Spare cells are held by dont_touch and stay.
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} continue
            if {[$inst isDoNotTouch]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr removed
            set changed 1
        }
    }
    puts "scan: $removed unloaded buffers and inverters removed"
}

# The nets of the clock tree above a leaf net, from the root down, through
# buffers and clock gates.
proc clock_ancestors {net} {
    set path {}
    while {$net ne "NULL" && [llength $path] < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
        if {$net ne "NULL"} { set path [linsert $path 0 [$net getName]] }
    }
    return $path
}

# Reorders each chain after the clock tree is built, so that flops on one
# clock leaf follow each other. A scan path between flops of one leaf has
# almost no skew and needs no hold buffer. Between leaves, the clock paths
# part below their last common net, and the timer's early and late derates
# on the parted paths, 5% of each, can outweigh the clock-to-output time.
# Leaves are taken in windows of the given count, in the order in which the
# stitch by location first reached them. Within a window, leaves that share
# a parent net follow each other, parents in the order of their own paths
# from the root, and siblings run from the latest to the earliest arrival at
# the fast corner. A window stays local, so the chain's wire grows little.
# The first and last flop of each chain, next to its scan pins, stay in
# place. The spare flops hang on ungated leaves among gated ones, so each
# chain takes its spares in one run ahead of its last flop, from the latest
# to the earliest arrival, which needs hold buffers only where the run
# begins and ends.
proc reorder_scan_chains {chains window} {
    set block [ord::get_db_block]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops {}
        set flop [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        while {$flop ne "NULL"} {
            lappend flops $flop
            set flop [next_scan_flop [[$flop findITerm QN] getNet]]
        }
        if {[llength $flops] < 3} continue

        set leaves {}
        set spares {}
        foreach flop [lrange $flops 1 end-1] {
            if {[string match spare_* [$flop getName]]} {
                lappend spares [list [rise_arrival "[$flop getName]/CLK" fast] $flop]
                continue
            }
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set names [dict keys $leaves]
        set sorted {}
        for {set first 0} {$first < [llength $names]} {incr first $window} {
            set keyed [lmap name [lrange $names $first [expr {$first + $window - 1}]] {
                set flop [lindex [dict get $leaves $name] 0]
                set parents [join [clock_ancestors [[$flop findITerm CLK] getNet]] /]
                list [rise_arrival "[$flop getName]/CLK" fast] $parents $name
            }]
            set keyed [lsort -index 1 [lsort -real -decreasing -index 0 $keyed]]
            foreach entry $keyed {
                lappend sorted {*}[dict get $leaves [lindex $entry 2]]
            }
        }
        set spares [lmap entry [lsort -real -decreasing -index 0 $spares] { lindex $entry 1 }]
        set order [concat [lindex $flops 0] $sorted $spares [lindex $flops end]]

        set breaks 0
        for {set index 1} {$index < [llength $order]} {incr index} {
            set flop [lindex $order $index]
            set previous [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $previous
            set clock [[[$flop findITerm CLK] getNet] getName]
            if {$clock ne [[[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet] getName]} { incr breaks }
        }
        puts "scan: chain $chain holds [llength $order] flops, with $breaks changes of clock leaf"
    }
    remove_unloaded_buffers
}

# Holds the scan enable tree as repair built it. Case analysis keeps
# scan_en constant, so later timing repair sees no slew on the tree and
# would size its cells down.
proc hold_scan_enable_tree {} {
    set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    set held 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} continue
            $inst setDoNotTouch 1
            incr held
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend queue $output }
        }
    }
    puts "scan: $held cells of the scan_en tree held"
}
