# ============================================================================
# check_netlist.tcl
# Reads back a netlist view with its parasitics and constraints
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set view_dir $::env(VIEW_DIR)
set report_dir $::env(VIEW_REPORT_DIR)
set kind $::env(NETLIST_KIND)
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

# Kit views at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string trimright $flavour VT]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach flavour $flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set netlist [dict get {logical {} physical .phys} $kind]
if {[catch { read_verilog $view_dir/$top$netlist.v; link_design $top } message]} {
    puts "FAIL netlist_$kind: $message"
    exit 1
}

# Ports against the pin list of the database
set file [open $report_dir/pins.rpt]
set expected {}
foreach line [lrange [split [read $file] \n] 1 end] {
    if {[llength $line] != 6} break
    dict set expected [lindex $line 0] 1
}
close $file
set faults {}
set found {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    dict set found $name 1
    if {![dict exists $expected $name]} { lappend faults "$name not in the database" }
}
dict for {name flag} $expected {
    if {![dict exists $found $name]} { lappend faults "$name missing" }
}
if {![dict size $expected]} { lappend faults "no pin in $report_dir/pins.rpt" }
verdict netlist_$kind $faults "linked, [dict size $found] signal ports as in the database"

# Fill, decap and taps
set file [open $report_dir/physical_cells.rpt]
set expected 0
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} { incr expected [lindex $line 1] }
}
close $file
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { incr count }
}
set want [dict get [list logical 0 physical $expected] $kind]
set faults [expr {$count == $want ? {} : [list "$count fill, decap and tap cells against $want"]}]
verdict physical_cells_$kind $faults "$count fill, decap and tap cells"

if {$kind eq "physical"} {
    if {$failures} { exit 1 }
    exit 0
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each corner's file is kept under its own name, so that a net missing from
# one file is not covered by another. A driver without a load has no wire
# to annotate, such as unused adder carries and SRAM read bits.
foreach corner {ss tt ff} {
    set faults {}
    if {[catch { read_spef -name $corner $view_dir/${top}_$corner.spef } message]} {
        verdict spef_$corner [list $message] ""
        continue
    }
    with_output_to_variable report [list report_parasitic_annotation -name $corner -report_unannotated]
    set unloaded 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            lappend faults "unannotated $name, not a pin"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend faults "unannotated driver $name"
        } else {
            incr unloaded
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $report -> counted] || $counted != $unloaded + [llength $faults]} {
        lappend faults "unparsed annotation report"
    }
    verdict spef_$corner $faults "every loaded net annotated, $unloaded drivers without a load"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set periods [dict create func $::env(VIEW_PERIOD) shift 10000.0]
dict for {mode period} $periods {
    set faults {}
    if {[catch { read_sdc $view_dir/${top}_$mode.sdc } message]} {
        verdict sdc_$mode [list $message] ""
        continue
    }
    set clock [get_clocks -quiet core_clk]
    if {![llength $clock]} {
        lappend faults "no core_clk"
    } elseif {abs([get_property $clock period] - $period) > 0.05} {
        lappend faults "core_clk period [get_property $clock period] against $period"
    }
    if {![llength [get_clocks -quiet reg_clk]]} { lappend faults "no reg_clk" }
    verdict sdc_$mode $faults "read, core_clk at $period ps"
}

if {$failures} {
    puts "check_netlist: $failures checks failed"
    exit 1
}
puts "check_netlist: every check passed"
