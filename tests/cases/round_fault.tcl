# ============================================================================
# round_fault.tcl
# ECO round layout past its change, area and SLVT limits
# ============================================================================

# Usage: tclsh round_fault.tcl ROUND_DEF FAULT_DEF
lassign $argv source_def fault_def
set source [open $source_def]
set fault [open $fault_def w]
set logic 0
set moved 0
set swapped 0
set copies {}
set in_components 0

# Every twentieth logic cell moves one site, every third LVT logic cell
# becomes SLVT, and every fortieth logic cell gets a copy in its place.
while {[gets $source line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} {
        set in_components 1
        set header [tell $fault]
        puts $fault [format "COMPONENTS %-12s ;" $count]
        continue
    }
    if {$in_components && [string match "END COMPONENTS*" $line]} {
        foreach copy $copies { puts $fault $copy }
        set in_components 0
    }
    if {$in_components && [regexp {^(\s*- )(\S+) (\S+)( .*\+ PLACED \( )(-?\d+)( .*)$} $line -> lead name master middle x rest]
            && ![string match FILLER_* $name] && ![regexp {^(TAPCELL|DECAP|FILLER|fakeram)} $master]} {
        incr logic
        if {$logic % 20 == 0} {
            set x [expr {$x + 54}]
            incr moved
        }
        if {[string match *_ASAP7_75t_L $master] && $logic % 3 == 0} {
            set master [regsub {_L$} $master _SL]
            incr swapped
        }
        if {$logic % 40 == 0} { lappend copies "$lead${name}_copy $master$middle$x$rest" }
        set line "$lead$name $master$middle$x$rest"
    }
    puts $fault $line
}
close $source

seek $fault $header
puts -nonewline $fault [format "COMPONENTS %-12s ;" [expr {$count + [llength $copies]}]]
close $fault
puts "fault: $moved of $logic logic cells moved by one site"
puts "fault: $swapped LVT cells swapped to SLVT"
puts "fault: [llength $copies] cells added as copies"
