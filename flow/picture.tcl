# ============================================================================
# picture.tcl
# Labelled layout picture of tiles, macros and pins
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/tiles.tcl
source $::env(OUTLINE_FILE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string trimright $flavour VT]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Scale
# The west margin holds the name of the west pins. Labels are sized in
# pixels, so they grow with the width of the picture, and their boxes are
# estimated from the length of their lines.
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}]
set area [list -22.0 -11.0 [expr {$outline_width + 9.0}] [expr {$outline_height + 13.0}]]
set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $picture_width}]
set tile_size [expr {round($picture_width / 60.0)}]
set note_size [expr {round($picture_width / 76.0)}]
set label_gap 2.0
set commands {}
set obstacles {}

# Distance between two boxes, zero where they overlap
proc box_distance {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {hypot(max(0.0, $ax1 - $bx2, $bx1 - $ax2), max(0.0, $ay1 - $by2, $by1 - $ay2))}
}

# Half the width and height of a stack of lines
proc label_half {lines size} {
    set characters [tcl::mathfunc::max {*}[lmap line $lines { string length $line }]]
    list [expr {0.35 * $size * $::microns_per_pixel * $characters}] [expr {0.7 * $size * $::microns_per_pixel * [llength $lines]}]
}

# Box of a stack of lines about its centre
proc label_box {x y lines size} {
    lassign [label_half $lines $size] half_x half_y
    list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
}

# Lines of text stacked about a point, since a label holds one line. The
# label's box joins the obstacles.
proc add_lines {x y anchor size color lines} {
    set step [expr {1.4 * $size * $::microns_per_pixel}]
    lappend ::obstacles [label_box $x $y $lines $size]
    set y [expr {$y + ([llength $lines] - 1) * $step / 2}]
    foreach line $lines {
        lappend ::commands [list add_label -position [list $x $y] -anchor $anchor -size $size -color $color $line]
        set y [expr {$y - $step}]
    }
}

# Centre of a free place for a label within a box of the layout, clear of
# every obstacle, or nothing where none is free. With a target box the label
# takes the free place nearest to it, else the place farthest from the
# obstacles and the box's edges.
proc free_place {within lines size target} {
    lassign $within x1 y1 x2 y2
    lassign [label_half $lines $size] half_x half_y
    set best {}
    for {set y [expr {$y1 + $half_y + $::label_gap}]} {$y <= $y2 - $half_y - $::label_gap} {set y [expr {$y + 1.0}]} {
        for {set x [expr {$x1 + $half_x + $::label_gap}]} {$x <= $x2 - $half_x - $::label_gap} {set x [expr {$x + 1.0}]} {
            set box [label_box $x $y $lines $size]
            lassign $box bx1 by1 bx2 by2
            set clearance [expr {min($bx1 - $x1, $by1 - $y1, $x2 - $bx2, $y2 - $by2)}]
            foreach obstacle $::obstacles {
                set clearance [expr {min($clearance, [box_distance $box $obstacle])}]
                if {$clearance < $::label_gap} break
            }
            if {$clearance < $::label_gap} continue
            if {$target eq {}} {
                set score [list [expr {-$clearance}] 0.0]
            } else {
                lassign $target tx1 ty1 tx2 ty2
                set score [list [box_distance $box $target] [expr {hypot($x - ($tx1 + $tx2) / 2, $y - ($ty1 + $ty2) / 2)}]]
            }
            if {$best eq {} || [lindex $score 0] < [lindex $best 0] - 0.01
                || (abs([lindex $score 0] - [lindex $best 0]) <= 0.01 && [lindex $score 1] < [lindex $best 1])} {
                set best [list {*}$score $x $y]
            }
        }
    }
    lrange $best 2 3
}

# Tile that holds a point
proc tile_at {tiles x y} {
    dict for {name box} $tiles {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return $name }
    }
    error "picture: no tile holds ($x, $y)"
}

# Macros and blockages
# Labels keep clear of the macros with their halos and of the blockages.
# Each macro belongs to a unit that its instance name tells.
set macro_kinds {
    u_tri_buf     {triangle buffer}
    u_treelet_buf {treelet buffer}
    u_stage_fifo  {staging FIFO}
}
set units {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^(.*)\.(u_[a-z_]+)\.u_ram_\d+\.u_macro$} [$inst getName] -> parent kind]
        || ![dict exists $macro_kinds $kind]} {
        error "picture: macro [$inst getName] belongs to no known unit"
    }
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] x1 y1 x2 y2
    dict lappend units [list $parent $kind] [list $x1 $y1 $x2 $y2]
    lappend obstacles [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

# Pin groups
# Each group of ports is drawn as a thin region along its span of the edge,
# since the pins themselves are too small to see, and named outside it.
set pin_depth 4.0
set pin_groups {
    build_unit {{bu_*}                {build unit}}
    l2         {{l2_*}                {L2}}
    north      {{reg_* scan_* core_*} {{register port, clock, reset, scan}}}
}
dict for {group entry} $pin_groups {
    lassign $entry patterns lines
    set boxes {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend boxes [$bterm getBBox] }
        }
    }
    if {$boxes eq {}} { error "picture: no port matches $patterns" }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set depth [ord::microns_to_dbu $pin_depth]
    if {$x2 - $x1 < $y2 - $y1} {
        set x2 [expr {$x1 + $depth}]
    } else {
        set y1 [expr {max(0, $y2 - $depth)}]
        set y2 [expr {$y1 + $depth}]
    }
    set region [odb::dbRegion_create $block pins_$group]
    odb::dbBox_create $region $x1 $y1 $x2 $y2

    set strip [lmap value [list $x1 $y1 $x2 $y2] { ord::dbu_to_microns $value }]
    lappend obstacles $strip
    lassign $strip x1 y1 x2 y2
    lassign [label_half $lines $note_size] half_x half_y
    if {$x2 - $x1 < $y2 - $y1} {
        set west [expr {$x1 < $outline_width / 2}]
        set x [expr {$west ? $x1 - $label_gap - $half_x : $x2 + $label_gap + $half_x}]
        add_lines $x [expr {($y1 + $y2) / 2}] center $note_size "#d0d0d0" $lines
    } else {
        set y [expr {$y1 < $outline_height / 2 ? $y1 - $label_gap - $half_y : $y2 + $label_gap + $half_y}]
        add_lines [expr {($x1 + $x2) / 2}] $y center $note_size "#d0d0d0" $lines
    }
}

# Notch
add_lines [expr {($notch_x + $outline_width) / 2}] [expr {($notch_y + $outline_height) / 2}] center $tile_size "#e8d0e8" {{neighbour's notch}}

# Tiles
# Each tile is drawn as a region, which this session adds and never saves,
# unless the DEF holds the tile's region already.
set tiles [outline_tiles $outline_width $outline_height $notch_x $notch_y $outline_lanes]
dict for {name box} $tiles {
    if {[$block findRegion $name] eq "NULL"} {
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    }
}

# Tile names
# A tile's name takes the place farthest from everything else in the tile.
set tile_names {
    lane0   {{lane 0}}
    lane1   {{lane 1}}
    out     {{output arbiter} {and FIFO}}
    control {{control and} {register port}}
}
dict for {name box} $tiles {
    if {![dict exists $tile_names $name]} { error "picture: no name for tile $name" }
    set lines [dict get $tile_names $name]
    set place [free_place $box $lines $tile_size {}]
    if {$place eq {}} { error "picture: no free place for the label [join $lines]" }
    add_lines {*}$place center $tile_size "#f0d890" $lines
}

# Macro names
# The macros of one unit are named once, in the free place nearest to them
# within their tile.
dict for {unit boxes} $units {
    set lines [dict get $macro_kinds [lindex $unit 1]]
    set unit_box [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]
    lassign $unit_box x1 y1 x2 y2
    set tile [tile_at $tiles [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    set place [free_place [dict get $tiles $tile] $lines $note_size $unit_box]
    if {$place eq {}} {
        set lines [list [join $lines]]
        set place [free_place [dict get $tiles $tile] $lines $note_size $unit_box]
    }
    if {$place eq {}} { error "picture: no free place for the label [join $lines]" }
    add_lines {*}$place center $note_size "#c4dcae" $lines
}

# Spare groups
# Each spare cell is highlighted, so that the groups show as marks spread
# over the rows.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend commands [list gui::highlight_inst [$inst getName] 2]
    }
}

# Picture
# Wires would hide the macros, tiles and pins, so a picture leaves out the
# supply and signal wires unless it asks for the routes.
set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
if {![info exists ::env(PICTURE_ROUTES)] || !$::env(PICTURE_ROUTES)} {
    lappend hidden Nets/Signal Nets/Clock
}
set options [concat {*}[lmap control $hidden { list -display_option [list $control false] }]]
lappend commands [list save_image -area $area -width $picture_width {*}$options -display_option {Misc/Regions true} $::env(PICTURE)]

# Only the viewer draws labels, so the picture is taken in a viewer that
# runs the commands above and closes without showing a window.
gui::show [join $commands \n] false
