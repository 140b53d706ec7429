# ============================================================================
# check_floorplan.tcl
# Holds a layout to the floorplan, SLVT and scan targets
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/tiles.tcl
source $flow_dir/scan.tcl
source $::env(OUTLINE_FILE)
set stage $::env(CHECK_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string trimright $flavour VT]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

# Prints one verdict line and counts the failures.
proc verdict {name faults detail} {
    if {[llength $faults] == 1} {
        puts "FAIL $name: [lindex $faults 0]"
        incr ::failures
    } elseif {[llength $faults]} {
        puts "FAIL $name: [llength $faults] faults, first [lrange $faults 0 2]"
        incr ::failures
    } else {
        puts "PASS $name: $detail"
    }
}

proc um {value} { ord::dbu_to_microns $value }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 0.001 && $bx1 < $ax2 - 0.001 && $ay1 < $by2 - 0.001 && $by1 < $ay2 - 0.001}
}
proc inside {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 >= $bx1 - 0.001 && $ay1 >= $by1 - 0.001 && $ax2 <= $bx2 + 0.001 && $ay2 <= $by2 + 0.001}
}

set tiles [outline_tiles $outline_width $outline_height $notch_x $notch_y $outline_lanes]
set notch [list $notch_x $notch_y $outline_width $outline_height]
set notch_wires [list [expr {$notch_x + $notch_margin}] [expr {$notch_y + $notch_margin}] $outline_width $outline_height]
set l_area [expr {$outline_width * $outline_height - ($outline_width - $notch_x) * ($outline_height - $notch_y)}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die [box_um [$block getDieArea]]
set faults {}
if {abs([lindex $die 2] - $outline_width) > 0.001 || abs([lindex $die 3] - $outline_height) > 0.001} {
    lappend faults "die $die against the outline $outline_width x $outline_height"
}
verdict outline $faults [format "%.1f x %.1f um, L of %.0f um2" $outline_width $outline_height $l_area]

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------
set logic_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
set start [expr {($logic_area + $macro_area) / $l_area}]
set full [expr {($logic_area + $physical_area + $macro_area) / $l_area}]
set faults {}
# The outline was sized at RTL freeze for the starting utilization and is
# frozen, so later RTL may only raise it, up to the ceiling
if {$stage eq "floorplan" && $start < $utilization - $utilization_tolerance} {
    lappend faults [format "starting utilization %.1f%% under %.1f%% - %.1f%%, an outline larger than its sizing" \
        [expr {100 * $start}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]
}
if {$stage eq "floorplan" && $start > $utilization_ceiling} {
    lappend faults [format "starting utilization %.1f%% over the ceiling of %.1f%%" [expr {100 * $start}] [expr {100 * $utilization_ceiling}]]
}
if {$stage ne "floorplan" && $full > $utilization_ceiling} {
    lappend faults [format "utilization %.1f%% over the ceiling of %.1f%%" [expr {100 * $full}] [expr {100 * $utilization_ceiling}]]
}
set detail [format "cells and macros %.1f%%, with taps %.1f%% of the L" [expr {100 * $start}] [expr {100 * $full}]]
if {$stage ne "floorplan"} { append detail [format ", ceiling %.0f%%" [expr {100 * $utilization_ceiling}]] }
verdict utilization $faults $detail

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# The specification allows at most 28% SLVT cells. A0 is closed at 20% or
# less, which leaves the B0 timing ECO room for its Vt swaps, so the aim
# does not apply to the ECO rounds (CHECK_SLVT_AIM none).
set slvt_cap 0.28
set slvt_aim [expr {[info exists ::env(CHECK_SLVT_AIM)] ? $::env(CHECK_SLVT_AIM) : 0.20}]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[string match DECAP* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
set detail [format "%.1f%% of %d cells" [expr {100 * $share}] $cells]
set faults {}
if {$share > $slvt_cap} { lappend faults [format "%s over the cap of %.0f%%" $detail [expr {100 * $slvt_cap}]] }
verdict slvt_share $faults [format "%s, cap %.0f%%" $detail [expr {100 * $slvt_cap}]]
if {$slvt_aim eq "none"} {
    puts "NOTE slvt_aim: $detail, no aim for this layout"
} else {
    set faults {}
    if {$share > $slvt_aim} { lappend faults [format "%s over the A0 aim of %.0f%%" $detail [expr {100 * $slvt_aim}]] }
    verdict slvt_aim $faults [format "%s, A0 aim %.0f%%" $detail [expr {100 * $slvt_aim}]]
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Every tile lies in the L, and every lane tile is tall enough for its
# macro columns.
set faults {}
set shortest {}
dict for {name tile} $tiles {
    lassign $tile x1 y1 x2 y2
    if {![inside $tile [list 0 0 $outline_width $outline_height]] || [overlaps $tile $notch]} {
        lappend faults "$name at $tile"
    }
    if {[string match lane* $name]} {
        set tile_height [expr {$y2 - $y1}]
        lappend shortest $tile_height
        if {$tile_height < $tile_min_height - 0.001} { lappend faults "$name [format %.1f $tile_height] um tall" }
    }
}
verdict tiles $faults [format "%d tiles in the L, lane tiles at least %.1f um tall" [dict size $tiles] [tcl::mathfunc::min {*}$shortest]]

# ----------------------------------------------------------------------------
# Notch keep-out
# ----------------------------------------------------------------------------
set faults {}
foreach row [$block getRows] {
    if {[overlaps [box_um [$row getBBox]] $notch]} { lappend faults [$row getName] }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    if {[overlaps [box_um [$inst getBBox]] $notch]} { lappend faults [$inst getName] }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[overlaps [box_um $shape] $notch_wires]} { lappend faults "[$net getName] at [box_um $shape]" }
        }
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [inside $notch [box_um [$blockage getBBox]]]} { set placement_blocked 1 }
}
if {!$placement_blocked} { lappend faults "no placement blockage over the notch" }
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[inside $notch_wires [box_um $box]]} { lappend blocked_layers [[$box getTechLayer] getName] }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
        lappend faults "no obstruction over the notch on [$layer getName]"
    }
}
verdict notch $faults "no rows, cells or grid, blocked on [llength $blocked_layers] layers"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The build-unit pins sit on the west edge within half a tile of the row
# boundary, the L2 pins on the south edge under the output tile, and the
# register, clock, reset and scan pins on the north edge west of the notch.
lassign [dict get $tiles out] out_x1 out_y1 out_x2 out_y2
set west_window [list [expr {$notch_y / 2}] [expr {($notch_y + $outline_height) / 2}]]
set faults {}
set layer_faults {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr counted
            lassign [box_um $box] x1 y1 x2 y2
            set layer [[$box getTechLayer] getName]
            if {![regexp {^M(\d)$} $layer -> level] || $level < $pin_layer_lowest || $level > $pin_layer_highest} {
                lappend layer_faults "$name on $layer"
            }
            if {[string match bu_* $name]} {
                set good [expr {$x1 <= 0.001 && $y1 >= [lindex $west_window 0] && $y2 <= [lindex $west_window 1]}]
            } elseif {[string match l2_* $name]} {
                set good [expr {$y1 <= 0.001 && $x1 >= $out_x1 && $x2 <= $out_x2}]
            } else {
                set good [expr {$y2 >= $outline_height - 0.001 && $x2 <= $notch_x}]
            }
            if {!$good} { lappend faults "$name at [list $x1 $y1 $x2 $y2]" }
        }
    }
}
verdict pin_sides $faults "$counted pins on their edges, none on a notch edge"
verdict pin_layers $layer_faults "signal pins on M$pin_layer_lowest to M$pin_layer_highest"

# Every signal pin stands on its frozen layer and box, where a pin file
# has frozen them.
if {[file exists $flow_dir/pins.tcl]} {
    set frozen [dict create]
    proc freeze_pin {name layer corners} { dict set ::frozen $name [list $layer $corners] }
    source $flow_dir/pins.tcl
    set faults {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $frozen $name]} {
            lappend faults "$name not in the pin file"
            continue
        }
        lassign [dict get $frozen $name] layer corners
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [box_um $box]]
            }
        }
        if {[llength $shapes] != 1 || [lindex $shapes 0 0] ne $layer
                || ![inside [lindex $shapes 0 1] $corners] || ![inside $corners [lindex $shapes 0 1]]} {
            lappend faults "$name at $shapes"
        }
        dict unset frozen $name
    }
    foreach name [dict keys $frozen] { lappend faults "$name of the pin file not in the layout" }
    verdict frozen_pins $faults "$counted signal pins on their frozen layers and boxes"
} else {
    puts "NOTE frozen_pins: no pin file, pins placed by the pin placer"
}

set faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_pin_layer} { lappend faults "[$bterm getName] on $layer" }
        }
    }
}
verdict supply_pins $faults "supply pins on $supply_pin_layer"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro stands in R0 or MY inside its own tile, and the strip in front of
# its pin edge is free of other macros, the notch and the die edge.
proc macro_tile {name} {
    if {[regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane]} { return lane$lane }
    return out
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [box_um [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { lappend faults "$name in $orient" }
    if {![inside $box [dict get $tiles [macro_tile $name]]]} { lappend faults "$name outside tile [macro_tile $name]" }

    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_x [expr {$pin_x + [um [[$iterm getBBox] xMin]]}]
        incr pins
    }
    set pin_x [expr {$pin_x / $pins}]
    if {abs($pin_x - $x1) < abs($pin_x - $x2)} {
        set front [list [expr {$x1 - $channel_min}] $y1 $x1 $y2]
    } else {
        set front [list $x2 $y1 [expr {$x2 + $channel_min}] $y2]
    }
    if {[lindex $front 0] < 0 || [lindex $front 2] > $outline_width} { lappend faults "$name faces the die edge" }
    if {[overlaps $front $notch]} { lappend faults "$name faces the notch" }
    foreach other $macros {
        if {$other ne $inst && [overlaps $front [box_um [$other getBBox]]]} {
            lappend faults "$name faces [$other getName]"
        }
    }
}
verdict macros $faults "[llength $macros] macros in R0 or MY, in their tiles, pin edges facing $channel_min um of logic"

# A macro stands flush with each core edge or leaves at least row_min of
# rows before it. A gap narrower than one row holds no row and counts as flush.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set faults {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set east_edge  [expr {$y2 > $notch_y + 0.001 ? $notch_x : $outline_width}]
    set north_edge [expr {$x2 > $notch_x + 0.001 ? $notch_y : $outline_height}]
    foreach side {west south east north} gap [list $x1 $y1 [expr {$east_edge - $x2}] [expr {$north_edge - $y2}]] {
        if {$gap >= $row_height && $gap < $row_min - 0.001} {
            lappend faults "[$inst getName] [format %.2f $gap] um from the $side edge"
        }
    }
}
verdict macro_rows $faults "macros flush with the core edges or at least $row_min um from them"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set faults {}
lassign [split $signal_layers -] lowest highest
if {$lowest ne "M$pin_layer_lowest" || $highest ne "M$routing_layer_highest"} {
    lappend faults "signal layers $signal_layers"
}
# Signal wiring is read from the DEF itself, net section only.
set def [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1; continue }
    if {[string match "END NETS*" $line]} break
    if {!$in_nets} continue
    foreach {match level} [regexp -all -inline {(?:ROUTED|NEW) M(\d)} $line] {
        if {$level > $routing_layer_highest} { lappend faults "wire on M$level: [string trim $line]" }
    }
}
close $def
verdict routing_layers $faults "signals on $signal_layers"

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
if {$stage ne "floorplan"} {
    set faults {}
    set plain {}
    set open_inputs {}
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} { lappend faults [$inst getName] }
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} { lappend plain [$inst getName] }
        if {[string match SDF* $master]} {
            incr scan_flops
            foreach pin {SI SE} {
                if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend open_inputs "[$inst getName]/$pin" }
            }
        }
    }
    verdict placed $faults "every instance placed"
    verdict scan_flops [concat $plain $open_inputs] "$scan_flops scan flops with SI and SE connected, no plain flop"

    # Every clock gate opens in shift: its test enable comes from scan_en
    # through buffers and an even number of inverters.
    proc scan_enable_source {net} {
        set inverted 0
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] { return [expr {$inverted ? "~" : ""}][$bterm getName] }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [$cell getName] }
            if {[string match *INV* $master]} { set inverted [expr {!$inverted}] }
            set net [[$cell findITerm A] getNet]
        }
        return ""
    }
    set faults {}
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        set source [scan_enable_source [[$inst findITerm SE] getNet]]
        if {$source ne "scan_en"} { lappend faults "[$inst getName]/SE from '$source'" }
    }
    verdict clock_gates $faults "$gates clock gates with their test enable on scan_en"

    # Scan chains, traced from each scan input through buffers to its output
    # The next link of a chain: the scan flop or scan output that a net
    # reaches through buffers and inverters.
    proc next_link {net port} {
        set front [list $net]
        while {[llength $front]} {
            set following {}
            foreach net $front {
                if {$port in [lmap bterm [$net getBTerms] { $bterm getName }]} { return port }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set pin [[$iterm getMTerm] getName]
                    if {[string match SDF* $master] && $pin eq "SI"} { return $inst }
                    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} { lappend following [[$inst findITerm Y] getNet] }
                }
            }
            set front [lsearch -all -inline -not -exact $following NULL]
        }
        return ""
    }

    # Chains 0 to 14 hold the core_clk flops and chain 15 the reg_clk flops,
    # so no chain changes clock. A chain that ended on a synchronizer's first
    # stage would carry a metastable value to its scan output.
    set faults {}
    set clock_faults {}
    set end_faults {}
    set lengths {}
    set chained {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port "scan_out\[$chain\]"
        set link [next_link [[$block findBTerm "scan_in\[$chain\]"] getNet] $port]
        set flops {}
        while {$link ni {port ""} && [llength $flops] <= $scan_flops} {
            lappend flops $link
            set link [next_link [[$link findITerm QN] getNet] $port]
        }
        if {$link ne "port"} { lappend faults "chain $chain does not reach $port"; continue }
        set clock [expr {$chain < $scan_chains - 1 ? "core_clk" : "reg_clk"}]
        set strangers [lmap flop $flops { if {[clock_source $flop] eq $clock} continue; $flop getName }]
        if {[llength $strangers]} { lappend clock_faults "chain $chain holds [llength $strangers] flops not on $clock, first [lindex $strangers 0]" }
        set last [string map {\\ ""} [[lindex $flops end] getName]]
        if {[regexp {(^|\.)u_[^.]*sync[^.]*\.stage_0} $last]} { lappend end_faults "chain $chain ends on $last" }
        dict set lengths $chain [llength $flops]
        lappend chained {*}$flops
    }
    set unique [llength [lsort -unique $chained]]
    if {$unique != [llength $chained]} { lappend faults "[expr {[llength $chained] - $unique}] flops in two chains" }
    if {$unique != $scan_flops} { lappend faults "$unique of $scan_flops scan flops in chains" }
    verdict scan_chains $faults "[dict size $lengths] chains reach their outputs and hold all $scan_flops scan flops"

    set reg_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [clock_source $inst] eq "reg_clk"} { incr reg_flops }
    }
    set register_chain [expr {$scan_chains - 1}]
    set held [expr {[dict exists $lengths $register_chain] ? [dict get $lengths $register_chain] : 0}]
    if {$held != $reg_flops} { lappend clock_faults "chain $register_chain holds $held of $reg_flops reg_clk flops" }
    verdict scan_clocks $clock_faults "chains 0 to [expr {$register_chain - 1}] on core_clk, chain $register_chain holds the $reg_flops reg_clk flops"

    set faults {}
    set core_lengths [dict values [dict filter $lengths script {chain length} { expr {$chain < $register_chain} }]]
    if {[llength $core_lengths]} {
        set shortest [tcl::mathfunc::min {*}$core_lengths]
        set longest [tcl::mathfunc::max {*}$core_lengths]
        set spread [format "core chains of %d to %d flops, %.1f%% apart" $shortest $longest [expr {100.0 * ($longest - $shortest) / max($shortest, 1)}]]
        if {$longest > 1.05 * $shortest} { lappend faults "$spread, over 5%" }
    } else {
        set spread "no core chain traced"
        lappend faults $spread
    }
    verdict scan_balance $faults $spread
    verdict scan_ends $end_faults "no chain ends on a synchronizer's first stage"

    # Units in their tiles
    # Each unit's cells, found by instance path, must lie in the boxes that
    # the floorplan's tile regions give that unit, taken afresh from the
    # outline and not from the layout's own regions. Without the regions the
    # shares in the plain tiles are noted for the record.
    if {$tile_regions} {
        lassign [placement_regions $tiles $outline_lanes [package_bus_taps $::env(PACKAGE_FILE) $outline_lanes]] regions units
    } else {
        set regions [dict map {name box} $tiles { list $box }]
        set units {}
        dict for {name box} $tiles { if {[string match lane* $name]} { lappend units $name "gen_lane\\\[[string range $name 4 end]\\\].*" } }
        lappend units out "u_out_arb.*" control "u_reg_if.*" control "u_csr.*"
    }
    set faults {}
    set counts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach {name pattern} $units {
            if {![string match $pattern $inst_name]} continue
            lassign [box_um [$inst getBBox]] x1 y1 x2 y2
            set home 0
            foreach box [dict get $regions $name] {
                if {[inside [list $x1 $y1 $x1 $y1] $box]} { set home 1 }
            }
            dict incr counts "$name total"
            if {$home} { dict incr counts "$name home" }
            break
        }
    }
    set shares {}
    foreach name [lsort -unique [dict keys $regions]] {
        if {![dict exists $counts "$name total"]} { lappend faults "no cells of $name"; continue }
        set total [dict get $counts "$name total"]
        set home [expr {[dict exists $counts "$name home"] ? [dict get $counts "$name home"] : 0}]
        lappend shares [format "%s %.1f%% of %d" $name [expr {100.0 * $home / $total}] $total]
        if {$home < $total} { lappend faults "[expr {$total - $home}] cells of $name outside its tile" }
    }
    if {$tile_regions} {
        verdict tile_units $faults "units in their tiles: [join $shares {, }]"
    } else {
        puts "NOTE units in their tiles: [join $shares {, }]"
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The place stage writes one line for each spare it placed. Repair keeps
# away from dont_touch cells only, and the spare flops are not dont_touch,
# so every spare is held to its line, FIXED, with its ties, open outputs,
# scan and clock. A spare that a metal-only ECO used is held to its master
# and place alone. Spares are placed after global placement, so a layout
# past the floorplan without a report or without spares fails.
if {$stage ne "floorplan"} {
    # Kind, master and tie value of each cell of a group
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
    set spare_cells {}
    set spare_ties {}
    foreach {kind cell tie} $spare_kinds {
        dict set spare_cells $kind $cell
        dict set spare_ties $kind $tie
    }
    set kind_pattern "^spare_(\\d+)_([join [dict keys $spare_cells] |])\$"

    # Spares in the layout
    set layout_spares {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_} [$inst getName]]} { dict set layout_spares [$inst getName] $inst }
    }

    # Report
    set spare_report [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : ""}]
    set listed {}
    set faults {}
    if {$spare_report eq "" || ![file readable $spare_report]} {
        lappend faults "no spare report at '$spare_report', with [dict size $layout_spares] spare cells in the layout"
    } else {
        set file [open $spare_report]
        set line_number 0
        while {[gets $file line] >= 0} {
            incr line_number
            if {[string match #* $line] || [string trim $line] eq ""} continue
            if {![regexp {^\s*(\d+)\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s*$} $line -> group name master x y orient]
                    || ![regexp $kind_pattern $name -> name_group kind] || $name_group != $group} {
                lappend faults "line $line_number unread: $line"
                continue
            }
            set cell [dict get $spare_cells $kind]
            if {![string match ${cell}_ASAP7_75t_* $master]} { lappend faults "$name listed as $master, not $cell" }
            if {[dict exists $listed $name]} { lappend faults "$name listed twice" }
            dict set listed $name [list $group $kind $master $x $y $orient]
        }
        close $file
        if {![dict size $listed]} { lappend faults "no spare listed in $spare_report" }
        set groups {}
        dict for {name entry} $listed { dict lappend groups [lindex $entry 0] [lindex $entry 1] }
        dict for {group kinds} $groups {
            if {[lsort $kinds] ne [lsort [dict keys $spare_cells]]} { lappend faults "group $group lists [llength $kinds] cells, not one of each kind" }
        }
    }
    set report_read [expr {[dict size $listed] > 0}]
    verdict spares_report $faults "[dict size $listed] spares in [expr {$report_read ? [dict size $groups] : 0}] groups listed in $spare_report"

    # Spares that a metal-only ECO used
    set used {}
    set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
    if {$used_file ne ""} {
        set faults {}
        if {![file readable $used_file]} {
            lappend faults "no list of used spares at $used_file"
        } else {
            set file [open $used_file]
            foreach line [split [read $file] \n] {
                set name [string trim $line]
                if {$name eq "" || [string match #* $name]} continue
                if {![dict exists $listed $name]} { lappend faults "$name is not a listed spare" }
                dict set used $name 1
            }
            close $file
        }
        verdict spares_used $faults "[dict size $used] spares used by the metal-only ECO, held to master and place only"
    }

    if {$report_read} {
        # Count, place and master
        set faults [lmap name [dict keys $layout_spares] { if {[dict exists $listed $name]} continue; format "%s not listed" $name }]
        if {[dict size $layout_spares] != [dict size $listed]} {
            set faults [linsert $faults 0 "[dict size $layout_spares] spares in the layout against [dict size $listed] listed"]
        }
        verdict spares_count $faults "[dict size $layout_spares] spares, as listed"

        # A FIXED cell of the DEF reads back as FIRM.
        set faults {}
        set master_faults {}
        dict for {name entry} $listed {
            lassign $entry group kind master x y orient
            if {![dict exists $layout_spares $name]} {
                lappend faults "$name missing"
                continue
            }
            set inst [dict get $layout_spares $name]
            if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
                lappend faults "$name at [$inst getLocation] [$inst getOrient], listed at $x $y $orient"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend faults "$name [$inst getPlacementStatus], not FIXED"
            }
            if {[[$inst getMaster] getName] ne $master} {
                lappend master_faults "$name is [[$inst getMaster] getName], listed as $master"
            }
        }
        verdict spares_fixed $faults "every listed spare FIXED at its place and orientation"
        verdict spares_masters $master_faults "every listed spare on its master"

        # The buffers and inverters between a net and a tie net upstream,
        # with 1 first when the walk reaches the tie net.
        proc behind_buffers {net tie_name} {
            set path {}
            for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
                if {[$net getName] eq $tie_name} { return [list 1 {*}$path] }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set cell [$driver getInst]
                if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$cell getMaster] getName]]} break
                lappend path [$cell getName]
                set net [[$cell findITerm A] getNet]
            }
            return [list 0 {*}$path]
        }

        # Ties, outputs and tie nets of the spares that no ECO used
        set tie_faults {}
        set buffer_faults {}
        set output_faults {}
        set tie_nets 0
        set tied_inputs 0
        dict for {name entry} $listed {
            lassign $entry group kind
            if {[dict exists $used $name] || ![dict exists $layout_spares $name]} continue
            set inst [dict get $layout_spares $name]
            set tie [dict get $spare_ties $kind]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$kind in {tie_high tie_low}} {
                    set tie_name spare_${group}_[expr {$kind eq "tie_high" ? "high" : "low"}]
                    if {$net eq "NULL" || [$net getName] ne $tie_name} { lappend tie_faults "$name/$pin not on $tie_name" }
                    continue
                }
                if {$kind eq "flop"} {
                    if {$pin ne "D"} continue
                } elseif {[$iterm isOutputSignal]} {
                    if {$net ne "NULL"} { lappend output_faults "$name/$pin on [$net getName]" }
                    continue
                }
                if {![$iterm isInputSignal]} continue
                incr tied_inputs
                set tie_name spare_${group}_$tie
                if {$net eq "NULL"} {
                    lappend tie_faults "$name/$pin open, not on $tie_name"
                    continue
                }
                if {[$net getName] eq $tie_name} continue
                set path [behind_buffers $net $tie_name]
                if {[lindex $path 0]} {
                    lappend buffer_faults "$name/$pin reaches $tie_name through [join [lrange $path 1 end] {, }]"
                } else {
                    lappend tie_faults "$name/$pin on [$net getName], not on $tie_name"
                }
            }
        }

        # Each tie net is driven by its group's tie cell alone and reaches
        # only its group's spares.
        foreach group [dict keys $groups] {
            foreach value {high low} cell_pin {H L} {
                set tie_name spare_${group}_$value
                set tie_cell spare_${group}_tie_$value
                set net [$block findNet $tie_name]
                if {$net eq "NULL"} {
                    if {![dict exists $used $tie_cell]} { lappend tie_faults "no net $tie_name" }
                    continue
                }
                incr tie_nets
                foreach bterm [$net getBTerms] { lappend buffer_faults "$tie_name reaches port [$bterm getName]" }
                foreach iterm [$net getITerms] {
                    set owner [[$iterm getInst] getName]
                    set pin [[$iterm getMTerm] getName]
                    if {[$iterm isOutputSignal] && "$owner/$pin" ne "$tie_cell/$cell_pin"} {
                        lappend tie_faults "$tie_name driven by $owner/$pin"
                    }
                    if {![string match spare_${group}_* $owner] && ![dict exists $used $tie_cell]} {
                        lappend buffer_faults "$tie_name reaches $owner/$pin"
                    }
                }
            }
        }
        verdict spares_ties $tie_faults "$tied_inputs spare inputs on their groups' tie nets, $tie_nets tie nets driven by their tie cells"
        verdict spares_rebuffered $buffer_faults "tie nets reach only their groups' spares, with no buffer between"
        verdict spares_outputs $output_faults "combinational spare outputs open"

        # Scan and clock of the spare flops that no ECO used
        set chained_names {}
        foreach flop $chained { dict set chained_names [$flop getName] 1 }
        set scan_faults {}
        set clock_faults {}
        set gated {}
        set flops 0
        dict for {name entry} $listed {
            if {[lindex $entry 1] ne "flop" || [dict exists $used $name] || ![dict exists $layout_spares $name]} continue
            set inst [dict get $layout_spares $name]
            incr flops
            set source [scan_enable_source [[$inst findITerm SE] getNet]]
            if {$source ne "scan_en"} { lappend scan_faults "$name/SE from '$source'" }
            if {![dict exists $chained_names $name]} { lappend scan_faults "$name not in a chain" }

            # The walk from CLK back to the port passes buffers, inverters
            # and clock gates only.
            set net [[$inst findITerm CLK] getNet]
            set root ""
            set gates {}
            for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
                set ports [lmap bterm [$net getBTerms] { $bterm getName }]
                if {[llength $ports]} {
                    set root [lindex $ports 0]
                    break
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set cell [$driver getInst]
                set master [[$cell getMaster] getName]
                if {[string match ICG* $master]} {
                    lappend gates [$cell getName]
                    set net [[$cell findITerm CLK] getNet]
                } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
                    set net [[$cell findITerm A] getNet]
                } else {
                    set root "[$cell getName] ($master)"
                    break
                }
            }
            if {$root ne "core_clk"} { lappend clock_faults "$name/CLK from '$root'" }
            if {[llength $gates]} {
                lappend clock_faults "$name behind [join $gates {, }]"
                lappend gated "$name behind [join $gates {, }]"
            }
        }
        foreach line $gated { puts "NOTE spares_gated: $line" }
        verdict spares_scan $scan_faults "$flops spare flops with SE on scan_en and SI and QN in a chain"
        verdict spares_clock $clock_faults "$flops spare flops on ungated branches of core_clk, [llength $gated] behind a clock gate"
    }
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
