# ============================================================================
# spares.tcl
# Spare cell groups placed over the standard-cell area
# ============================================================================

# One group holds the gates that a small change of function needs, with its
# own ties. Names are spare_<group>_<kind>, and the group's tie nets are
# spare_<group>_high and spare_<group>_low. The NAND, OA21 and AOI22 inputs
# are tied high, every other input low, and outputs are left open.
set spare_kinds {
    tie_low        TIELOx1    {}
    tie_high       TIEHIx1    {}
    inverter_0     INVx1      low
    inverter_1     INVx1      low
    buffer         BUFx2      low
    nand_0         NAND2xp5   high
    nand_1         NAND2xp5   high
    nor_0          NOR2xp33   low
    nor_1          NOR2xp33   low
    and_or         AO21x1     low
    or_and         OA21x2     high
    and_or_invert  AOI22xp33  high
    xor            XOR2xp5    low
    delay          HB2xp67    low
    flop           SDFHx1     low
}

proc box_overlaps {box others} {
    lassign $box x1 y1 x2 y2
    foreach other $others {
        lassign $other u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} { return 1 }
    }
    return 0
}

# Boxes that no group may meet: macros with their halo, blockages, fixed
# cells and a band around each signal pin.
proc spare_obstacles {halo pin_band} {
    set block [ord::get_db_block]
    set halo [ord::microns_to_dbu $halo]
    set band [ord::microns_to_dbu $pin_band]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend obstacles [list [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
                    [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
            }
        }
    }
    return $obstacles
}

# Standard-cell row area inside a box, in um2.
proc row_area {box} {
    lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set width [expr {min($x2, [$row_box xMax]) - max($x1, [$row_box xMin])}]
        set height [expr {min($y2, [$row_box yMax]) - max($y1, [$row_box yMin])}]
        if {$width <= 0 || $height <= 0} continue
        set area [expr {$area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
    }
    return $area
}

# Points of a square lattice over a tile where a group's strip fits on one
# row clear of the obstacles. A strip that meets a tap moves east past it.
proc spare_lattice {tile pitch strip obstacles} {
    set block [ord::get_db_block]
    lassign [lmap value $tile { ord::microns_to_dbu $value }] x1 y1 x2 y2
    set step [ord::microns_to_dbu $pitch]
    set sites {}
    for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {incr y $step} {
        for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
                set site_width [[$row getSite] getWidth]
                set start [expr {[$box xMin] + (($x - $strip / 2 - [$box xMin]) / $site_width) * $site_width}]
                for {set try 0} {$try < 4} {incr try} {
                    set strip_box [list $start [$box yMin] [expr {$start + $strip}] [$box yMax]]
                    if {$start < max($x1, [$box xMin]) || $start + $strip > min($x2, [$box xMax])} break
                    if {![box_overlaps $strip_box $obstacles]} {
                        lappend sites [list $start [$box yMin] [$row getOrient] $strip_box]
                        break
                    }
                    set start [expr {$start + 20 * $site_width}]
                }
                break
            }
        }
    }
    return $sites
}

# Sites of each tile, as many as its row area holds squares of the pitch.
# Where pin bands and macros leave too few lattice points, the tile's
# lattice is drawn finer until it holds enough, and the surplus is dropped
# evenly.
proc spare_sites {tiles width pitch halo pin_band} {
    set obstacles [spare_obstacles $halo $pin_band]
    set strip [ord::microns_to_dbu $width]
    set sites {}
    dict for {name tile} $tiles {
        set target [expr {int(round([row_area $tile] / ($pitch * $pitch)))}]
        set step $pitch
        set found [spare_lattice $tile $step $strip $obstacles]
        while {[llength $found] < $target && $step > $pitch / 2} {
            set step [expr {$step * 0.98}]
            set found [spare_lattice $tile $step $strip $obstacles]
        }
        set count [expr {min($target, [llength $found])}]
        for {set index 0} {$index < $count} {incr index} {
            set site [lindex $found [expr {$index * [llength $found] / $count}]]
            lappend sites [lrange $site 0 2]
            lappend obstacles [lindex $site 3]
        }
        puts "spares: tile $name takes $count of $target groups on a lattice of [format %.2f $step] um"
    }
    return $sites
}

# Places the groups, ties and connects them, fixes them and keeps the
# combinational cells and ties out of every repair.
proc place_spare_groups {tiles pitch halo pin_band flavour report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set width 0
    foreach {kind cell tie} $::spare_kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_$flavour" }
        dict set masters $kind $master
        incr width [$master getWidth]
    }
    set scan_enable [$block findNet scan_en]
    set clock [[$block findBTerm core_clk] getNet]

    set sites [spare_sites $tiles [ord::dbu_to_microns $width] $pitch $halo $pin_band]
    set file [open $report w]
    puts $file "# group instance master x_dbu y_dbu orient"
    set group 0
    foreach site $sites {
        lassign $site x y orient
        set ties [dict create high [odb::dbNet_create $block spare_${group}_high] \
                              low  [odb::dbNet_create $block spare_${group}_low]]
        foreach {kind cell tie} $::spare_kinds {
            set master [dict get $masters $kind]
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            switch $kind {
                tie_high { [$inst findITerm H] connect [dict get $ties high] }
                tie_low  { [$inst findITerm L] connect [dict get $ties low] }
                flop {
                    [$inst findITerm D] connect [dict get $ties low]
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm CLK] connect $clock
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $tie] }
                    }
                }
            }
            if {$kind ne "flop"} { $inst setDoNotTouch 1 }
            puts $file [list $group [$inst getName] [$master getName] $x $y $orient]
            incr x [$master getWidth]
        }
        dict for {value net} $ties { $net setDoNotTouch 1 }
        incr group
    }
    close $file
    global_connect
    puts "spares: $group groups placed"
    return $group
}

# Groups and standard-cell row area of each tile, so that the spread can be
# read against the tiles' areas.
proc report_spare_tiles {tiles spare_report report} {
    set file [open $spare_report]
    set groups {}
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line group instance master x y
        if {![dict exists $groups $group]} { dict set groups $group [list $x $y] }
    }
    close $file
    set file [open $report w]
    puts $file "# tile groups row_area_um2 um2_per_group"
    dict for {name tile} $tiles {
        lassign [lmap value $tile { ord::microns_to_dbu $value }] x1 y1 x2 y2
        set area [row_area $tile]
        set count 0
        dict for {group point} $groups {
            lassign $point x y
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { incr count }
        }
        puts $file [format "%-10s %6d %12.1f %10.1f" $name $count $area [expr {$count ? $area / $count : 0}]]
    }
    close $file
}
