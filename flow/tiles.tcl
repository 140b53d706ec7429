# ============================================================================
# tiles.tcl
# Tile boxes of the L-shaped outline
# ============================================================================

# Five tiles follow the data flow from the west edge to the south edge: two
# lanes in the north row west of the notch, and a lane, the output arbiter
# and the lane of the far arm in the south row.
proc outline_tiles {width height notch_x notch_y} {
    set north_split [expr {$notch_x / 2}]
    set south_split [expr {$width / 3}]
    dict set tiles lane0 [list 0 $notch_y $north_split $height]
    dict set tiles lane2 [list $north_split $notch_y $notch_x $height]
    dict set tiles lane1 [list 0 0 $south_split $notch_y]
    dict set tiles out   [list $south_split 0 [expr {2 * $south_split}] $notch_y]
    dict set tiles lane3 [list [expr {2 * $south_split}] 0 $width $notch_y]
    return $tiles
}
