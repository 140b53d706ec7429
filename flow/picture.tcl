# ============================================================================
# picture.tcl
# Layout picture with tiles and macros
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

# Tiles
# Each tile is drawn as a region, which this session adds and never saves.
dict for {name box} [outline_tiles $outline_width $outline_height $notch_x $notch_y $outline_lanes] {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
}

# Pin groups
# Each group of ports is drawn as a thin region along its span of the edge,
# since the pins themselves are too small to see.
set pin_depth 4.0
foreach pattern {bu_* l2_* reg_* scan_*} {
    set boxes {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend boxes [$bterm getBBox] }
    }
    if {$boxes eq {}} { error "picture: no port matches $pattern" }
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
    set region [odb::dbRegion_create [ord::get_db_block] pins_[string trimright $pattern _*]]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
}

# Picture
# Wires would hide the macros, tiles and pins, so a picture leaves out the
# supply and signal wires unless it asks for the routes.
set hidden {Nets/Power Nets/Ground Misc/Instances/Names}
if {![info exists ::env(PICTURE_ROUTES)] || !$::env(PICTURE_ROUTES)} {
    lappend hidden Nets/Signal Nets/Clock
}
set options [concat {*}[lmap control $hidden { list -display_option [list $control false] }]]
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1400}] {*}$options -display_option {Misc/Regions true} $::env(PICTURE)
