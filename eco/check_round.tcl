# ============================================================================
# check_round.tcl
# Holds an ECO round to its change and area limits
# ============================================================================

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. flow settings.tcl]
source $eco_dir/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string trimright $flavour VT]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
set db [ord::get_db]
set failures 0

# Master, place and orientation of each logic cell of a DEF: neither macro,
# tap, filler nor decap. A component line that cannot be read fails the
# check.
proc def_cells {file} {
    set masters {}
    set cells {}
    set def [open $file]
    set in_components 0
    set expected -1
    while {[gets $def line] >= 0} {
        if {[regexp {^COMPONENTS (\d+)\s*;} $line -> expected]} { set in_components 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {!$in_components} continue
        if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name master x y orient]} {
            error "unread component line in $file: $line"
        }
        incr expected -1
        if {![dict exists $masters $master]} {
            set found [$::db findMaster $master]
            if {$found eq "NULL"} { error "no LEF for $master in $file" }
            set logic [expr {![$found isBlock] && [$found getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                && ![string match DECAP* $master]}]
            dict set masters $master [list $logic [expr {[ord::dbu_to_microns [$found getWidth]] * [ord::dbu_to_microns [$found getHeight]]}]]
        }
        if {[lindex [dict get $masters $master] 0]} { dict set cells $name [list $master $x $y $orient] }
    }
    close $def
    if {$expected != 0} { error "$file lists a component count that differs from its components" }
    list $cells $masters
}

proc verdict {name failed detail} {
    set state [expr {$failed ? "FAIL" : "PASS"}]
    if {$failed} { incr ::failures }
    puts "$state $name: $detail"
}

lassign [def_cells $::env(START_DEF)] start start_masters
lassign [def_cells $::env(ROUND_DEF)] final final_masters
if {![dict size $start]} { error "no logic cell in $::env(START_DEF)" }

# ----------------------------------------------------------------------------
# Changed and moved cells
# ----------------------------------------------------------------------------
# Sign-off counts a cell that took a new master and moved in both figures,
# so the share is taken over that sum. It counts the spares as cells too,
# so they stay in every count here and are noted apart.
set counts [dict create added 0 removed 0 resized 0 moved 0]
set spares 0
set spares_changed 0
set start_area 0.0
set area 0.0
dict for {name entry} $start {
    lassign $entry master x y orient
    set start_area [expr {$start_area + [lindex [dict get $start_masters $master] 1]}]
    if {![dict exists $final $name]} { dict incr counts removed }
}
dict for {name entry} $final {
    lassign $entry master x y orient
    set area [expr {$area + [lindex [dict get $final_masters $master] 1]}]
    if {![dict exists $start $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $start $name] old_master old_x old_y old_orient
    if {$master ne $old_master} { dict incr counts resized }
    if {[list $x $y $orient] ne [list $old_x $old_y $old_orient]} { dict incr counts moved }
    if {[regexp {^spare_\d+_} $name]} {
        incr spares
        if {$master ne $old_master || [list $x $y $orient] ne [list $old_x $old_y $old_orient]} { incr spares_changed }
    }
}
set placed [dict size $start]
set counted [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {double($counted) / $placed}]
set detail [format "%d of %d placed cells, %.2f%% against the limit of %.0f%% (added %d, removed %d, new master %d, moved %d)" \
    $counted $placed [expr {100 * $share}] [expr {100 * $eco_change_limit}] \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved]]
verdict changed_share [expr {$share > $eco_change_limit}] $detail
puts "NOTE spares: $spares of the placed cells are spare cells, $spares_changed of them changed or moved"

# ----------------------------------------------------------------------------
# Added cell area
# ----------------------------------------------------------------------------
set growth [expr {($area - $start_area) / $start_area}]
set detail [format "%.1f um2 added to %.1f um2, %.3f%% against the limit of %.0f%%" \
    [expr {$area - $start_area}] $start_area [expr {100 * $growth}] [expr {100 * $eco_area_limit}]]
verdict area_growth [expr {$growth > $eco_area_limit}] $detail

if {$failures} {
    puts "check_round: $failures checks failed"
    exit 1
}
puts "check_round: all checks passed"
