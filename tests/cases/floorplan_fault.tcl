# ============================================================================
# floorplan_fault.tcl
# Floorplan with a flipped macro, a misplaced pin and missing cells
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/settings.tcl
source $::env(OUTLINE_FILE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string trimright $flavour VT]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]

# Lane 0's lone triangle macro turned upside down, pins still on the west
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {gen_lane\\?\[0\\?\].*u_tri_buf.u_ram_1} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] in MX"
    }
}

# A register pin moved onto the top edge of the notch
place_pin -pin_name reg_ack -layer M5 -location [list [expr {$notch_x + 20.0}] $outline_height] \
    -pin_size {0.024 0.084} -force_to_die_boundary
puts "fault: reg_ack on the notch edge"

# Every fifth standard cell removed, which leaves the outline too large
set removed 0
set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [incr index] % 5} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "fault: $removed standard cells removed"

write_def $::env(FAULT_DEF)
