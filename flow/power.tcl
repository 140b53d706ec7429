# ============================================================================
# power.tcl
# Power grid from M1 rails to the M7 supply pins
# ============================================================================

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M7 straps are the block's supply pins. M8 and M9 belong to the top.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width $top_strap_width -spacing 0.256 -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Vias from M6 to M7 stand 34 nm apart by default, under the deck's 45 nm.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grid
# The macros' M4 supply bars join the M5 straps that cross them.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MY} -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# Rails and straps that reach the die edge also become pin shapes. Only the
# M7 straps are supply pins, so the other shapes are removed.
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} { odb::dbBox_destroy $box }
        }
    }
}
