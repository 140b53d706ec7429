# ============================================================================
# check_abstract.tcl
# Reads back the LEF abstract and the three timing models
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/outline.tcl
set view_dir $::env(VIEW_DIR)
set report_dir $::env(VIEW_REPORT_DIR)
set view_corners {ff tt ss}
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
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 - 0.001 && $bx1 < $ax2 - 0.001 && $ay1 < $by2 - 0.001 && $by1 < $ay2 - 0.001}
}

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL lef_cell: $top.lef holds no cell $top"
    exit 1
}

set faults {}
if {[$master getType] ne "BLOCK"} { lappend faults "class [$master getType]" }
set size [list [um [$master getWidth]] [um [$master getHeight]]]
if {abs([lindex $size 0] - $outline_width) > 0.001 || abs([lindex $size 1] - $outline_height) > 0.001} {
    lappend faults "size $size against the outline $outline_width x $outline_height"
}
verdict lef_cell $faults "block of [join $size { x }] um"

# Signal pins, and supply pins on the supply layer alone
set lef_ports {}
set faults {}
foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        lappend faults "no pin $net"
        continue
    }
    set layers [lsort -unique [lmap box [[lindex [$mterm getMPins] 0] getGeometry] { [$box getTechLayer] getName }]]
    if {$layers ne $supply_pin_layer} { lappend faults "$net on $layers" }
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
verdict lef_supply $faults "VDD and VSS on $supply_pin_layer, [dict size $lef_ports] signal pins"

# The notch stays free on every layer, and so do the layers above the
# block's routing, which carry the top's grid. The rails on the notch edges
# straddle them as at the die edge, so the test starts where the notch's
# own obstructions started.
set notch [list [expr {$notch_x + $notch_margin}] [expr {$notch_y + $notch_margin}] $outline_width $outline_height]
set faults {}
set shapes 0
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    incr shapes
    if {[overlaps $rect $notch]} { lappend faults "[$layer getName] obstruction $rect in the notch" }
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $routing_layer_highest} {
        lappend faults "obstruction on [$layer getName]"
    }
}
if {!$shapes} { lappend faults "no obstruction at all" }
verdict lef_obstructions $faults "$shapes shapes, none in the notch or above M$routing_layer_highest"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
define_corners {*}$view_corners
foreach corner $view_corners {
    read_liberty -corner $corner $view_dir/${top}_$corner.lib
}

foreach corner $view_corners {
    set faults {}
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {![llength $cell]} {
        verdict liberty_$corner [list "no cell $top in library ${top}_$corner"] ""
        continue
    }
    set lib_ports {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_bus]} continue
        dict set lib_ports [get_name $port] [get_property $port direction]
    }
    dict for {name direction} $lef_ports {
        if {![dict exists $lib_ports $name]} {
            lappend faults "$name missing"
        } elseif {[dict get $lib_ports $name] ne $direction} {
            lappend faults "$name is [dict get $lib_ports $name] against $direction in the LEF"
        }
    }
    foreach name [dict keys $lib_ports] {
        if {![dict exists $lef_ports $name]} { lappend faults "$name not in the LEF" }
    }
    verdict liberty_$corner $faults "[dict size $lib_ports] pins, as in the LEF"
}

# Constraints of each model
foreach corner $view_corners {
    set faults {}
    set path $report_dir/model_$corner.sdc
    if {![file exists $path]} {
        verdict model_constraints_$corner [list "no $path"] ""
        continue
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {create_clock} $text]} { lappend faults "no clock in $path" }
    set drivers [regexp -all -line {^\s*set_driving_cell} $text]
    if {$drivers} { lappend faults "$drivers set_driving_cell lines in $path" }
    verdict model_constraints_$corner $faults "no port driver"
}

# ----------------------------------------------------------------------------
# Clock-to-output through a wrapper
# ----------------------------------------------------------------------------
set scalars {}
set buses {}
dict for {name direction} $lef_ports {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set bus_directions $base $direction
    } else {
        dict set scalars $name $direction
    }
}
set declarations {}
set connections {}
dict for {name direction} $scalars {
    lappend declarations "    $direction $name"
    lappend connections "        .$name\($name\)"
}
dict for {name indices} $buses {
    set indices [lsort -integer $indices]
    lappend declarations "    [dict get $bus_directions $name] \[[lindex $indices end]:[lindex $indices 0]\] $name"
    lappend connections "        .$name\($name\)"
}
set wrapper [open $report_dir/wrapper.v w]
puts $wrapper "module view_wrapper (\n[join $declarations ,\n]\n);\n    $top block (\n[join $connections ,\n]\n    );\nendmodule"
close $wrapper
read_verilog $report_dir/wrapper.v
link_design view_wrapper

# The top times the block with its clock propagated, so that the models'
# arcs count from the block's clock pin.
set period 2000.0
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [all_clocks]
set core_outputs [get_ports {bu_ready l2_valid l2_addr[*] l2_data[*] scan_out[*]}]
set_output_delay 0 -clock core_clk $core_outputs
set times {}
foreach corner $view_corners {
    set scene [sta::find_scene $corner]
    set latest [expr {$period - [sta::time_sta_ui [sta::worst_slack_scene $scene max]]}]
    set earliest [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    dict set times $corner [list $earliest $latest]
    puts [format "clock_to_output %s earliest %.1f ps latest %.1f ps" $corner $earliest $latest]
}

set faults {}
foreach {faster slower} [list ff tt tt ss] {
    foreach side {0 1} label {earliest latest} {
        set fast_time [lindex [dict get $times $faster] $side]
        set slow_time [lindex [dict get $times $slower] $side]
        if {!($fast_time < $slow_time)} {
            lappend faults [format "%s %s %.1f ps is not below %s %.1f ps" $faster $label $fast_time $slower $slow_time]
        }
    }
}
foreach corner $view_corners {
    lassign [dict get $times $corner] earliest latest
    if {!($earliest > 0 && $latest < $period)} { lappend faults "$corner has no clock-to-output arc" }
}
verdict clock_to_output $faults "ff < tt < ss, earliest and latest"

if {$failures} {
    puts "check_abstract: $failures checks failed"
    exit 1
}
puts "check_abstract: every check passed"
