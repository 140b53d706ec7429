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
