# ============================================================================
# abstract_view.tcl
# LEF abstract, netlists and pin list of a routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/outline.tcl
set view_dir $::env(VIEW_DIR)
set report_dir $::env(VIEW_REPORT_DIR)
file mkdir $report_dir
proc um {value} { format %.3f [ord::dbu_to_microns $value] }

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Physical netlist with supplies, then the logical one
write_verilog -include_pwr_gnd $view_dir/$top.phys.v

set physical_counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} continue
    dict incr physical_counts [$master getName]
}
set physical_masters [lsort [dict keys $physical_counts]]
if {![llength $physical_masters]} { error "abstract_view: the database holds no fill, decap or tap cell" }
write_verilog -remove_cells $physical_masters $view_dir/$top.v

set report [open $report_dir/physical_cells.rpt w]
dict for {name count} $physical_counts { puts $report [format "%-28s %7d" $name $count] }
close $report

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The notch belongs to the neighbouring block, so its obstructions, which
# cover every layer, are left out of the abstract. The database is not saved.
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] >= $notch_x && [um [$box yMin]] >= $notch_y} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {!$removed} { error "abstract_view: no obstruction of the notch found" }

# The block's signal layers are closed over the whole L, so that the top
# routes nothing across it below M8. A band along the outline keeps the
# block's own shapes, so that the top reaches the pins from outside.
set edge_band 1.0
set south_part [list $edge_band $edge_band [expr {$outline_width - $edge_band}] [expr {$notch_y - $edge_band}]]
set west_part  [list $edge_band $edge_band [expr {$notch_x - $edge_band}] [expr {$outline_height - $edge_band}]]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $routing_layer_highest} continue
    foreach part [list $south_part $west_part] {
        odb::dbObstruction_create $block $layer {*}[lmap value $part { ord::microns_to_dbu $value }]
    }
}
write_abstract_lef $view_dir/$top.lef

# ----------------------------------------------------------------------------
# Pins by edge and layer
# ----------------------------------------------------------------------------
# Names the edge of the outline that a pin shape touches.
proc pin_edge {box} {
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }] x1 y1 x2 y2
    set width [format %.3f $::outline_width]
    set height [format %.3f $::outline_height]
    if {$x1 == 0} { return west }
    if {$y1 == 0} { return south }
    if {$y2 == $height} { return north }
    if {$x2 == $width} { return east }
    return inside
}

set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set centre [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins [list $name $layer [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
            } else {
                lappend signal_pins [list $name [string tolower [$bterm getIoType]] [pin_edge $box] $layer {*}$centre]
            }
        }
    }
}

# One line a port bit, then one a bus or port with its edge, layers and span.
set report [open $report_dir/pins.rpt w]
puts $report [format "%-18s %-6s %-6s %-5s %10s %10s" port dir edge layer x_um y_um]
foreach pin [lsort -dictionary -index 0 $signal_pins] {
    puts $report [format "%-18s %-6s %-6s %-5s %10s %10s" {*}$pin]
}
puts $report ""
puts $report [format "%-12s %-6s %-6s %5s %-10s %s" group dir edge bits layers span_um]
set groups {}
foreach pin $signal_pins {
    lassign $pin name direction edge layer x y
    set group [list [regsub {\[\d+\]$} $name {}] $direction $edge]
    dict lappend groups $group [list $layer [expr {$edge in {west east} ? $y : $x}]]
}
foreach group [lsort -index 2 [lsort -index 0 [dict keys $groups]]] {
    set places [dict get $groups $group]
    set along [lsort -real [lmap place $places { lindex $place 1 }]]
    set layers [join [lsort -unique [lmap place $places { lindex $place 0 }]] ,]
    puts $report [format "%-12s %-6s %-6s %5d %-10s %s to %s" {*}$group [llength $places] $layers \
        [lindex $along 0] [lindex $along end]]
}
close $report

set report [open $report_dir/supply_pins.rpt w]
puts $report [format "%-4s %-5s %10s %10s %10s %10s" net layer x1_um x2_um y1_um y2_um]
foreach pin [lsort -real -index 2 [lsort -index 0 $supply_pins]] {
    puts $report [format "%-4s %-5s %10s %10s %10s %10s" {*}$pin]
}
close $report

puts "abstract_view: [llength $signal_pins] signal pin shapes, [llength $supply_pins] supply pin shapes,\
    [tcl::mathop::+ {*}[dict values $physical_counts]] physical cells left out of $top.v"
