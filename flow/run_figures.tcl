# ============================================================================
# run_figures.tcl
# Run record figures on sign-off's parasitics, one corner
# ============================================================================

# The flow's timer reads the routed database with the parasitics that the
# sign-off run extracted, one corner a session. SS gives the ten worst setup
# paths, FF the worst hold path, and SS and TT the SRAM clock-pin slew. The
# SS session also counts the cells, the hold buffers and the utilization of
# the L. Every session gives leakage and clock power at its corner. Spare
# cells (spare_<group>_<kind>) are counted apart from the function's cells
# in each figure.
set figures_corner $::env(FIGURES_CORNER)
set corners [list [dict get {SS slow TT typical FF fast} $figures_corner]]
source [file join [file dirname [info script]] setup.tcl]
# The constraints reference the ports to the mean clock arrival, so they
# are read again once the parasitics are in
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF

set report [open $stage_dir/figures_$figures_corner.rpt w]
puts $report "Figures at $figures_corner, database $::env(INPUT_DB), parasitics $::env(SPEF_FILE)"

# Delay of one path split into cells, wires and hold buffers
proc path_parts {path_end} {
    set cells 0.0
    set wires 0.0
    set holds 0.0
    set stages 0
    set previous {}
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        set slash [string last / $name]
        set inst [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
        if {$previous ne ""} {
            lassign $previous previous_inst previous_arrival
            set delay [expr {$arrival - $previous_arrival}]
            if {$inst ne "" && $inst eq $previous_inst} {
                set cells [expr {$cells + $delay}]
                incr stages
                if {[regexp {^hold\d+$} $inst]} { set holds [expr {$holds + $delay}] }
            } else {
                set wires [expr {$wires + $delay}]
            }
        }
        set previous [list $inst $arrival]
    }
    list $stages $cells $wires $holds
}

proc path_line {path_end} {
    lassign [path_parts $path_end] stages cells wires holds
    format "%8.1f  %-58s %-58s %3d stages, cells %6.1f, wires %5.1f, hold buffers %5.1f" \
        [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] $stages $cells $wires $holds
}

# Ten worst setup paths
if {$figures_corner eq "SS"} {
    puts $report "\nTen worst setup paths of core_clk (slack ps, start, end, make-up)"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
                          -sort_by_slack -path_group core_clk] {
        puts $report [path_line $path_end]
    }
}

# Worst hold path
if {$figures_corner eq "FF"} {
    puts $report "\nWorst hold path (slack ps, start, end, make-up)"
    puts $report [path_line [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]]
}

# SRAM clock-pin slew
if {$figures_corner in {SS TT}} {
    set worst 0.0
    set worst_pin ""
    foreach inst [get_cells *] {
        if {![string match fakeram* [get_property $inst ref_name]]} continue
        set pin [get_pins -of_objects $inst -filter "name == clk"]
        foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    puts $report [format "\nSRAM clock-pin slew at %s: %.1f ps, worst at %s" $figures_corner $worst $worst_pin]
}

# SRAM clock arrival against the mean register arrival
# Each pin's arrival is taken midway between its early and late arrival, as
# the port budgets take the registers'.
set mean [mean_clock_arrival core_clk]
puts $report [format "\nSRAM clock arrival at %s against the mean register arrival of %.1f ps" $figures_corner $mean]
set srams [lsort [lmap cell [get_cells -filter "ref_name =~ fakeram*" *] { get_full_name $cell }]]
if {[llength $srams] != 12} { error "run_figures: [llength $srams] SRAMs, not 12" }
foreach inst $srams {
    with_output_to_variable text { report_arrival -digits 2 $inst/clk }
    if {![regexp {\(core_clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "run_figures: no rising core_clk arrival at $inst/clk"
    }
    puts $report [format "  %-56s %+7.1f ps" $inst [expr {($early + $late) / 2 - $mean}]]
}

# Hold buffers on scan links and on functional paths
# A hold buffer is on a scan link when the walk back from a flop's scan
# input through buffers and inverters passes it.
proc buffer_like {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

if {$figures_corner eq "SS"} {
    # Hold repair names its buffers hold<N>, and no spare is one of them.
    set hold_buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} { dict set hold_buffers [$inst getName] 1 }
    }
    set on_scan {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SI]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} break
            set name [[$driver getInst] getName]
            if {[dict exists $hold_buffers $name]} { dict set on_scan $name 1 }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    set total [dict size $hold_buffers]
    set scan [dict size $on_scan]
    puts $report "\nHold buffers: $total, $scan on scan links, [expr {$total - $scan}] on functional paths"

    # Placed cells and utilization of the L
    set areas [dict create logic 0.0 spare 0.0 macro 0.0 tap 0.0 decap 0.0 filler 0.0]
    set counts [dict create logic 0 spare 0]
    set spare_kinds {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match TAPCELL* $name]} {
            set kind tap
        } elseif {[string match DECAP* $name]} {
            set kind decap
        } elseif {[string match FILLER* $name]} {
            set kind filler
        } elseif {[regexp {^spare_\d+_(.+?)(_\d+)?$} [$inst getName] -> spare_kind]} {
            set kind spare
            dict incr spare_kinds $spare_kind
        } else {
            set kind logic
        }
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
        if {[dict exists $counts $kind]} { dict incr counts $kind }
    }
    puts $report [format "Placed cells %d without spares, and %d spare cells in %d groups" \
        [dict get $counts logic] [dict get $counts spare] [expr {[dict exists $spare_kinds tie_low] ? [dict get $spare_kinds tie_low] : 0}]]
    puts $report "Spare cells by kind: [join [lmap kind [lsort [dict keys $spare_kinds]] { format {%s %d} $kind [dict get $spare_kinds $kind] }] {, }]"
    # The L is the outline less the notch northeast of its inner corner
    source $flow_dir/outline.tcl
    set outline_area [expr {$outline_width * $outline_height - ($outline_width - $notch_x) * ($outline_height - $notch_y)}]
    set core_area [expr {[dict get $areas logic] + [dict get $areas spare] + [dict get $areas macro]}]
    puts $report [format "Cell area %.1f um2 without spares, spares %.1f um2, SRAMs %.1f um2, taps %.1f um2, decap %.1f um2, fill %.1f um2" \
        [dict get $areas logic] [dict get $areas spare] [dict get $areas macro] [dict get $areas tap] [dict get $areas decap] \
        [dict get $areas filler]]
    puts $report [format "Utilization of the L, cells, spares and SRAMs over %.0f um2: %.1f%%, of which spares %.2f%%" \
        $outline_area [expr {100.0 * $core_area / $outline_area}] [expr {100.0 * [dict get $areas spare] / $outline_area}]]

    # Utilization of each tile, by the centre of each logic cell and SRAM
    source $flow_dir/tiles.tcl
    set tiles [outline_tiles $outline_width $outline_height $notch_x $notch_y $outline_lanes]
    set tile_areas [dict map {name tile} $tiles { expr 0.0 }]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        dict for {name tile} $tiles {
            lassign $tile x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                dict set tile_areas $name [expr {[dict get $tile_areas $name] + $area}]
            }
        }
    }
    dict for {name tile} $tiles {
        lassign $tile x1 y1 x2 y2
        set tile_area [expr {($x2 - $x1) * ($y2 - $y1)}]
        puts $report [format "Utilization of tile %-8s cells and SRAMs over %6.0f um2: %.1f%%" $name \
            $tile_area [expr {100.0 * [dict get $tile_areas $name] / $tile_area}]]
    }
}

# ----------------------------------------------------------------------------
# Leakage and clock power
# ----------------------------------------------------------------------------
# The timer's own activity, with the clocks at their periods, so leakage and
# the ungated tree are as in the workload and gated branches are estimates.
# The rounds' figures give the spares' part the same way.
source [file join $flow_dir .. eco figures.tcl]
set scenes [sta::scenes]
if {[llength $scenes] != 1} { error "run_figures: [llength $scenes] scenes, not one" }
set power [spare_power [lindex $scenes 0]]
dict with power {
    puts $report [format "\nLeakage at %s: %.1f uW, of which spares %.1f uW, without spares %.1f uW" $figures_corner \
        [expr {1e6 * $leakage}] [expr {1e6 * $spare_leakage}] [expr {1e6 * ($leakage - $spare_leakage)}]]
    puts $report [format "Clock tree power at %s: %.3f mW, for the spare flops %.3f mW with %d tree cells of their own, without spares %.3f mW" \
        $figures_corner [expr {1e3 * $clock}] [expr {1e3 * $spare_clock}] $spare_tree_cells [expr {1e3 * ($clock - $spare_clock)}]]
    puts $report [format "Spare flops' own power at %s: %.3f mW of the sequential %.3f mW, all spares %.3f mW of %.3f mW" \
        $figures_corner [expr {1e3 * $spare_flops}] [expr {1e3 * $sequential}] [expr {1e3 * $spares}] [expr {1e3 * $total}]]
}

close $report
