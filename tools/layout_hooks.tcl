# ============================================================================
# layout_hooks.tcl
# Place-and-route commands beyond OpenROAD's own
# ============================================================================

# The flow scripts keep to OpenROAD's commands. Where laypnr has a command
# or option of its own that the flow uses, it stands here, behind a proc
# that the flow calls.

# Clock tree options: a bound on skew, buffers alone, and the data paths
# looked at or not.
proc hook_clock_tree_options {skew timing} {
    set options [list -max_skew $skew -no_inverters]
    if {!$timing} {
        lappend options -no_timing
    }
    return $options
}

# A trial that is kept or taken back with its wiring.
proc hook_begin_trial {} {
    begin_trial
}

proc hook_end_trial {outcome} {
    end_trial [expr {$outcome eq "keep" ? "-keep" : "-undo"}]
}

# Repair on extracted wires after detailed routing, then the router's
# markers mended where it can.
proc hook_routed_repair {extract_options setup_margin hold_margin bottom top} {
    repair_routed_timing -extract_args $extract_options -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
    finish_route
}

# Faults of the wiring by metal alone: returns the count, the count by kind
# and the nets with an open.
proc hook_wiring_faults {} {
    set count [tee -variable wiring -quiet [list check_wiring -verbose]]
    set kinds {}
    set opens {}
    foreach line [split $wiring \n] {
        if {[regexp {^(\S.*?) (\S+) (\S+) \((\S+), (\S+)\)$} $line -> kind net layer x y]} {
            dict incr kinds $kind
            if {$kind eq "Open"} { lappend opens $net }
        }
    }
    if {[tcl::mathop::+ 0 {*}[dict values $kinds]] != $count} {
        error "the wiring check counts $count faults and lists [dict values $kinds]"
    }
    list $count $kinds $opens
}

# The router's rule check, without the extra faults of its sign-off form:
# returns the count by violation type.
proc hook_router_drc {report} {
    file delete $report
    tee -variable messages [list drt::check_drc -output_file $report -fixed_pairs off]
    set file [open $report]
    set text [read $file]
    close $file
    set types {}
    foreach {match type} [regexp -all -inline -line {^violation type: (.*)$} $text] { dict incr types $type }
    set count [tcl::mathop::+ 0 {*}[dict values $types]]
    if {![regexp {check_drc: (\d+) violations?} $messages -> counted] || $counted != $count} {
        error "the check's count differs from the $count violations in its report"
    }
    return $types
}

# Worst slack of one corner, in the timer's units.
proc hook_worst_slack {corner side} {
    set scenes [lmap scene [sta::scenes] { if {[$scene name] eq $corner} { set scene } else continue }]
    if {[llength $scenes] != 1} { error "no scene of the $corner corner" }
    sta::worst_slack_scene [lindex $scenes 0] $side
}

# Global route that returns its gcell edges over the reserve and the tracks
# by which they exceed it, from the router's count; none are named when the
# route has no overflow.
proc hook_global_route_overflow {args} {
    tee -variable messages [list global_route {*}$args]
    if {[regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $messages -> edges tracks]} {
        return [list $edges $tracks]
    }
    return {0 0}
}
