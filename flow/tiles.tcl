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

# Tiles of each row from west to east. The north row ends at the notch and
# the south row at the far arm. The bus passes the lanes in lane order, so
# lane 0 sits by the input pins and the last lane in the far arm. The output
# tile holds out_arb and the staging FIFO over the L2 pins; the control tile
# holds the register port, and the input tile the distribution logic.
set tile_rows {
    2 {north {lane0 control}  south {input out lane1}}
    3 {north {lane0 control}  south {lane1 out lane2}}
    4 {north {lane0 lane2}    south {lane1 out lane3}}
    5 {north {lane0 lane2}    south {lane1 lane3 out lane4}}
}

# Boxes of the tiles, as x1 y1 x2 y2 in um. Tiles split their row evenly.
proc outline_tiles {width height notch_x notch_y lanes} {
    if {![dict exists $::tile_rows $lanes]} { error "tiles: no tile table for $lanes lanes" }
    set rows [dict get $::tile_rows $lanes]
    foreach row {north south} y1 [list $notch_y 0] y2 [list $height $notch_y] x_end [list $notch_x $width] {
        set names [dict get $rows $row]
        set count [llength $names]
        for {set index 0} {$index < $count} {incr index} {
            set x1 [expr {$index * $x_end / $count}]
            set x2 [expr {($index + 1) * $x_end / $count}]
            dict set tiles [lindex $names $index] [list $x1 $y1 $x2 $y2]
        }
    }
    return $tiles
}

# Lane tiles hug the outer edge of their row, and stand against the east end
# of their row if they are its last tile, else against the west side.
proc lane_sides {tile notch_x notch_y width} {
    lassign $tile x1 y1 x2 y2
    set hug [expr {$y1 >= $notch_y ? "north" : "south"}]
    set row_end [expr {$hug eq "north" ? $notch_x : $width}]
    set outer [expr {abs($x2 - $row_end) < 0.001 ? "east" : "west"}]
    list $hug $outer
}
