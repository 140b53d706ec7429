# ============================================================================
# synth.tcl
# gatesyn synthesis of bvh_encoder at the slow corner
# ============================================================================

# The make include passes the design and the output folder in the environment.
set top       $::env(DESIGN_TOP)
set out       $::env(SYNTH_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set libs      $platform/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)

# Slow corner libraries, default flavour first
set flavours [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT RVT"}]
foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $libs/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    }
}

# Macros last, since the first library sets the units
set macros $::env(DESIGN_MACROS)
foreach macro $macros {
    read_liberty $libs/$macro.lib
}

# Cells left out
# DFFHQx4 has no scan twin, so flops map to DFFHQN* and are swapped for
# SDFH* after the floorplan. Small and fractional drives are barred to ease
# routing, as the kit's own flow does. RVT is read for the clock gate cell
# that the RTL instantiates and stays out of the mapping. Of the other clock
# gates only the one that set_clock_gating names is used.
set clock_gate_cell ICGx2_ASAP7_75t_L
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *_R}
set_dont_use $barred

# Hierarchy
# Every module keeps its instance path in the cell names, while logic is
# still optimized across the module borders, so that the floorplan can hold
# each unit in its tile by a query on those names. The netlist is written
# flat with the paths.
set_keep_hierarchy -all -across

# Sources
set options [list -top $top]
foreach folder $::env(RTL_INCLUDES) { lappend options -include $folder }
foreach define $::env(RTL_DEFINES) { lappend options -define $define }
foreach macro $macros { lappend options -blackbox $macro }
read_rtl {*}$options {*}$::env(RTL_FILES)

# Registers stay as written, in their own polarity, for the RTL checks and the
# scan swap. Instantiated clock gates are kept by default.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates
# Enables shared by at least CLOCK_GATE_BITS register bits become gates of
# one cell. Their test enable is tied low here and joined to scan_en in the
# floorplan, with the scan swap.
set_clock_gating -cells $clock_gate_cell -min_bits $::env(CLOCK_GATE_BITS)

# Build
# The hints hold the stages and the gated registers that guide eqcheck.
synthesize -stages $out/stages
write_netlist -flat -paths $out/synth.v
write_hints $out/hints

# Reports
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt

# Counts by kind and flavour, from the cell usage report
set totals [dict create cells 0 registers 0 cell_area 0.0 macros 0 macro_area 0.0 L 0 R 0 SL 0]
set usage [open $out/synth_cells.rpt]
foreach line [split [read $usage] \n] {
    if {[scan $line "%d %f %s" count area cell] != 3 || $cell eq "cells"} continue
    if {$cell in $macros} {
        dict incr totals macros $count
        dict set totals macro_area [expr {[dict get $totals macro_area] + $area}]
        continue
    }
    dict incr totals cells $count
    dict set totals cell_area [expr {[dict get $totals cell_area] + $area}]
    if {[regexp {^(DFF|SDF)} $cell]} { dict incr totals registers $count }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavour]} { dict incr totals $flavour $count }
}
close $usage

set counts [open $out/synth_counts.rpt w]
foreach {label key} {cells cells registers registers macros macros} {
    puts $counts [format "%-16s %10d" $label [dict get $totals $key]]
}
puts $counts [format "%-16s %10.1f" cell_area_um2 [dict get $totals cell_area]]
puts $counts [format "%-16s %10.1f" macro_area_um2 [dict get $totals macro_area]]
foreach {label key} {lvt_pct L rvt_pct R slvt_pct SL} {
    puts $counts [format "%-16s %10.1f" $label [expr {100.0 * [dict get $totals $key] / [dict get $totals cells]}]]
}
close $counts
