# ============================================================================
# tiles.tcl
# Tile boxes of the L-shaped outline by lane count
# ============================================================================

# Lane count from the shared parameters of the RTL
proc package_lanes {package} {
    set file [open $package]
    set text [read $file]
    close $file
    if {![regexp {localparam\s+int\s+LANES\s*=\s*(\d+)\s*;} $text -> lanes]} {
        error "tiles: no LANES in $package"
    }
    return $lanes
}

# Tiles of each part of the L from west to east. West tiles span the full
# height. The north row ends at the notch, and the last tile of the south
# row fills the far arm under the notch. The bus passes the lanes in lane
# order, so lane 0 sits by the input pins and the last lane in the far arm.
# The output tile holds out_arb and the staging FIFO over the L2 pins, and
# the control tile holds the register port.
set tile_rows {
    2 {west {lane0} north {control}       south {out lane1}}
    3 {west {}      north {lane0 control} south {lane1 out lane2}}
    4 {west {}      north {lane0 lane2}   south {lane1 out lane3}}
    5 {west {}      north {lane0 lane2}   south {lane1 lane3 out lane4}}
}

proc tile_table {lanes} {
    if {![dict exists $::tile_rows $lanes]} { error "tiles: no tile table for $lanes lanes" }
    dict get $::tile_rows $lanes
}

# Rows of the L that hold a lane tile
proc lane_rows {lanes} {
    set rows {}
    dict for {row names} [tile_table $lanes] {
        if {[lsearch -glob $names lane*] >= 0} { lappend rows $row }
    }
    return $rows
}

# Boxes of the tiles, as x1 y1 x2 y2 in um. A west tile has the area of the
# far arm, and the other tiles split the rest of their row evenly.
proc outline_tiles {width height notch_x notch_y lanes} {
    set rows [tile_table $lanes]
    set arm_width [expr {($width - $notch_x) * $notch_y / $height}]
    set x 0.0
    foreach name [dict get $rows west] {
        dict set tiles $name [list $x 0.0 [format %.3f [expr {$x + $arm_width}]] $height]
        set x [format %.3f [expr {$x + $arm_width}]]
    }
    set west_end $x

    set north [dict get $rows north]
    set south [lrange [dict get $rows south] 0 end-1]
    foreach names [list $north $south] y1 [list $notch_y 0.0] y2 [list $height $notch_y] {
        set count [llength $names]
        for {set index 0} {$index < $count} {incr index} {
            set x1 [format %.3f [expr {$west_end + $index * ($notch_x - $west_end) / $count}]]
            set x2 [format %.3f [expr {$west_end + ($index + 1) * ($notch_x - $west_end) / $count}]]
            dict set tiles [lindex $names $index] [list $x1 $y1 $x2 $y2]
        }
    }
    dict set tiles [lindex [dict get $rows south] end] [list $notch_x 0.0 $width $notch_y]

    # Where the control tile stands over the output tile, it may keep only
    # control_height at the north edge, and the output tile reaches up to it.
    if {[info exists ::control_height] && $::control_height > 0 && [dict exists $tiles out]} {
        lassign [dict get $tiles control] control_x1 control_y1 control_x2 control_y2
        lassign [dict get $tiles out] out_x1 out_y1 out_x2 out_y2
        if {$out_x1 == $control_x1 && $out_x2 == $control_x2} {
            set split [format %.3f [expr {$height - $::control_height}]]
            dict set tiles out [list $out_x1 $out_y1 $out_x2 $split]
            dict set tiles control [list $control_x1 $split $control_x2 $control_y2]
        }
    }

    # The output tile may reach out_reach into the far arm below the notch,
    # so that the staging pair's pins face rows of their own on both sides.
    set south [dict get $rows south]
    if {[info exists ::out_reach] && $::out_reach > 0 && [lindex $south end-1] eq "out"} {
        lassign [dict get $tiles out] out_x1 out_y1 out_x2 out_y2
        lassign [dict get $tiles [lindex $south end]] arm_x1 arm_y1 arm_x2 arm_y2
        set reach [format %.3f [expr {$out_x2 + $::out_reach}]]
        dict set tiles out [list $out_x1 $out_y1 $reach $out_y2]
        dict set tiles [lindex $south end] [list $reach $arm_y1 $arm_x2 $arm_y2]
    }
    return $tiles
}

# Lane tiles hug the outer edge of their row, and west tiles the north edge,
# which leaves the west edge below them to the input pins. A lane stands
# against the east end of its row if it is the row's last tile, else
# against the west side.
proc lane_sides {tile notch_x notch_y width} {
    lassign $tile x1 y1 x2 y2
    set hug [expr {$y1 >= $notch_y || ($y1 < 0.001 && $y2 > $notch_y + 0.001) ? "north" : "south"}]
    set row_end [expr {$y1 >= $notch_y ? $notch_x : $width}]
    set outer [expr {abs($x2 - $row_end) < 0.001 ? "east" : "west"}]
    list $hug $outer
}

# Bus stage that feeds each lane, from the shared parameters of the RTL
proc package_bus_taps {package lanes} {
    set file [open $package]
    set text [read $file]
    close $file
    if {![regexp {localparam\s+int\s+BUS_TAP\s*\[\d+\]\s*=\s*'\{([^\}]*)\}} $text -> taps]} {
        error "tiles: no BUS_TAP in $package"
    }
    lrange [lmap tap [split $taps ,] { string trim $tap }] 0 [expr {$lanes - 1}]
}

# Boxes that cover the boxes given less one box
proc subtract_box {boxes cut} {
    lassign $cut cx1 cy1 cx2 cy2
    set result {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
            lappend result $box
            continue
        }
        if {$cx1 > $x1} { lappend result [list $x1 $y1 $cx1 $y2] }
        if {$cx2 < $x2} { lappend result [list $cx2 $y1 $x2 $y2] }
        set mx1 [expr {max($x1, $cx1)}]
        set mx2 [expr {min($x2, $cx2)}]
        if {$cy1 > $y1} { lappend result [list $mx1 $y1 $mx2 $cy1] }
        if {$cy2 < $y2} { lappend result [list $mx1 $cy2 $mx2 $y2] }
    }
    return $result
}

# Placement regions and the units that each holds, as patterns on instance
# paths, as a list of region and pattern in the order in which units take
# their cells.
#  - The distributor's core stands in a box at the west edge by the build
#    unit's pins, below the lane's macros.
#  - Each bus stage that feeds a lane past the first stands in a box of its
#    own on the edge of its lane's tile that faces the output tile, between
#    bus_low and bus_high. The beat then crosses the output tile once, at
#    that height. The first stage goes with its lane unless bus_first_width
#    gives it a box of its own.
#  - The bus channel above the staging pair belongs to no region, so that
#    only the bus and its buffers stand in it.
#  - A west lane's region reaches lane_reach into the north row, since its
#    treelet pair's pins face the tile's east edge.
# Each tile's region leaves out the boxes inside it.
proc placement_regions {tiles lanes bus_taps} {
    set units {}
    set boxes {}
    lassign [dict get $tiles out] out_x1 out_y1 out_x2 out_y2
    for {set stage 1} {$stage <= [lindex $bus_taps end]} {incr stage} {
        for {set lane 0} {$lane < $lanes} {incr lane} {
            if {[lindex $bus_taps $lane] >= $stage} break
        }
        set pattern "u_in_dist.gen_stage\\\[$stage\\\].*"
        set width [expr {$stage == 1 ? $::bus_first_width : $::bus_stage_width}]
        if {$width <= 0} {
            lappend units lane$lane $pattern
            continue
        }
        lassign [dict get $tiles lane$lane] x1 y1 x2 y2
        if {$x2 <= $out_x1 + 0.001} {
            set box [list [expr {$x2 - $width}] $::bus_low $x2 $::bus_high]
        } else {
            set box [list $x1 $::bus_low [expr {$x1 + $width}] $::bus_high]
        }
        dict set boxes bus$stage $box
        lappend units bus$stage $pattern
    }
    if {$::in_width > 0} {
        dict set boxes in [list 0.0 $::in_low $::in_width $::in_high]
        lappend units in "u_in_dist.*"
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend units lane$lane "gen_lane\\\[$lane\\\].*"
    }
    lappend units lane0 "u_in_dist.*" out "u_out_arb.*" control "u_reg_if.*" control "u_csr.*"

    # A west lane reaches lane_reach into the north row, in front of the
    # treelet pair's pins.
    set reaches {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lassign [dict get $tiles lane$lane] x1 y1 x2 y2
        if {$::lane_reach > 0 && $x1 < 0.001 && $x2 <= $out_x1 + 0.001} {
            dict set reaches lane$lane [list $x2 $::notch_y [expr {$x2 + $::lane_reach}] $y2]
        }
    }

    set regions {}
    dict for {name box} $tiles {
        set cover [list $box]
        dict for {other cut} $boxes { set cover [subtract_box $cover $cut] }
        dict for {other cut} $reaches { set cover [subtract_box $cover $cut] }
        if {[dict exists $reaches $name]} { lappend cover [dict get $reaches $name] }
        if {$name eq "out" && $::bus_channel > 0} {
            set cover [subtract_box $cover [list $out_x1 [expr {$out_y2 - $::bus_channel}] $out_x2 $out_y2]]
        }
        dict set regions $name $cover
    }
    dict for {name box} $boxes { dict set regions $name [list $box] }
    list $regions $units
}

# Region of several boxes, with the group of cells that it holds
proc tile_region {name boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    odb::dbGroup_create $region $name
}

# Tile region that holds a point in database units
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $region
            }
        }
    }
    return NULL
}

# Movable cells that belong to no tile, such as the cells that repair or the
# tree builder added, join a tile before each legalization, which keeps a
# grouped cell inside its region and every other cell outside all regions.
# A cell named under a unit's path joins that unit's tile, since repair names
# some of its cells after a unit's pin. Any other cell joins the tile where
# it stands.
proc join_tile_groups {} {
    set block [ord::get_db_block]
    set prefixes {}
    set loose {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set group [$inst getGroup]
        if {$group eq "NULL"} {
            lappend loose $inst
            continue
        }
        set parts [split [string map {\\ ""} [$inst getName]] .]
        if {[llength $parts] < 2} continue
        foreach prefix [list [join [lrange $parts 0 1] .] [lindex $parts 0]] {
            if {![dict exists $prefixes $prefix]} {
                dict set prefixes $prefix $group
            } elseif {[dict get $prefixes $prefix] ne $group} {
                dict set prefixes $prefix NULL
            }
        }
    }
    set joined 0
    foreach inst $loose {
        set parts [split [string map {\\ ""} [$inst getName]] .]
        set group NULL
        foreach prefix [list [join [lrange $parts 0 1] .] [lindex $parts 0]] {
            if {[llength $parts] >= 2 && [dict exists $prefixes $prefix] && [dict get $prefixes $prefix] ne "NULL"} {
                set group [dict get $prefixes $prefix]
                break
            }
        }
        if {$group eq "NULL"} {
            set box [$inst getBBox]
            set region [region_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$region eq "NULL"} continue
            set group [lindex [$region getGroups] 0]
        }
        $group addInst $inst
        incr joined
    }
    puts "tiles: $joined cells joined a tile"
}

# Tiles of the cells and pins on a net, one entry for each
proc net_tiles {net} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tiles {}
    foreach iterm [$net getITerms] {
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL"} { lappend tiles $group }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin]), [$die xMax] - 1)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin]), [$die yMax] - 1)}]
        set region [region_at $x $y]
        if {$region ne "NULL"} { lappend tiles [lindex [$region getGroups] 0] }
    }
    return $tiles
}

# Makes each tile a placement region. The named units join their tile's
# group by instance path. Other cells, such as the distributor's input
# stage, the resets, the glue of the top and the placer's buffers, join the
# tile that holds most of the cells and pins they share a net with. Nets of
# clocks, resets and scan enable are left out by size at first, and counted
# for the few cells that only such nets reach.
proc create_tile_regions {regions units} {
    set block [ord::get_db_block]
    set movable {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} { lappend movable $inst }
    }
    dict for {name boxes} $regions {
        tile_region $name $boxes
    }
    foreach {name pattern} $units {
        set group [$block findGroup $name]
        foreach inst $movable {
            if {[$inst getGroup] ne "NULL"} continue
            if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { $group addInst $inst }
        }
    }
    foreach net_limit {16 1000000} {
        for {set pass 0} {$pass < 20} {incr pass} {
            set choices {}
            foreach inst $movable {
                if {[$inst getGroup] ne "NULL"} continue
                set votes {}
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $net_limit} continue
                    foreach group [net_tiles $net] { dict incr votes $group }
                }
                if {![dict size $votes]} continue
                lappend choices $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            }
            if {![llength $choices]} break
            foreach {inst group} $choices { $group addInst $inst }
        }
    }
    set free [lmap inst $movable { if {[$inst getGroup] ne "NULL"} continue; $inst getName }]
    if {[llength $free]} { error "tiles: [llength $free] cells joined no tile, first [lrange $free 0 9]" }
    foreach group [$block getGroups] {
        puts "tiles: [$group getName] holds [llength [$group getInsts]] cells"
    }
}
