# ============================================================================
# views_fault.tcl
# Hand-off views with one fault in each kind of view
# ============================================================================

lassign $argv source target
set top bvh_encoder
file mkdir $target/reports

proc read_text {path} {
    set file [open $path rb]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path wb]
    puts -nonewline $file $text
    close $file
}

# Unchanged views as links
foreach name [list $top.v ${top}_ss.lib ${top}_tt.lib ${top}_shift.sdc \
        ${top}_tt.spef ${top}_ff.spef reports/pins.rpt reports/physical_cells.rpt \
        reports/model_ss.sdc reports/model_ff.sdc] {
    file delete $target/$name
    file link -symbolic $target/$name [file normalize $source/$name]
}

# A pin left out of the abstract
set text [read_text $source/$top.lef]
set start [string first "  PIN l2_valid\n" $text]
set end [string first "  END l2_valid\n" $text]
if {$start < 0 || $end < 0} { error "views_fault: no pin l2_valid in the abstract" }
write_text $target/$top.lef [string replace $text $start [expr {$end + [string length "  END l2_valid\n"] - 1}]]
puts "fault: l2_valid left out of $top.lef"

# The slow model as the fast one
set text [read_text $source/${top}_ss.lib]
write_text $target/${top}_ff.lib [string map [list "library (${top}_ss)" "library (${top}_ff)"] $text]
puts "fault: ${top}_ff.lib is the slow model"

# A model written from the constraints with port drivers
file copy -force $source/${top}_func.sdc $target/reports/model_tt.sdc
puts "fault: model_tt.sdc sets the port drivers"

# A net missing from the slow parasitics
set text [read_text $source/${top}_ss.spef]
set start [string first "\n*D_NET " $text]
set end [string first "\n*END\n" $text $start]
if {$start < 0 || $end < 0} { error "views_fault: no net in ${top}_ss.spef" }
write_text $target/${top}_ss.spef [string replace $text $start [expr {$end + 4}]]
puts "fault: [lindex [split [string range $text [expr {$start + 1}] [expr {$start + 60}]] \n] 0] left out of ${top}_ss.spef"

# The shift constraints in place of the functional ones
file link -symbolic $target/${top}_func.sdc [file normalize $source/${top}_shift.sdc]
puts "fault: ${top}_func.sdc holds the shift mode"

# The logical netlist in place of the physical one
file link -symbolic $target/$top.phys.v [file normalize $source/$top.v]
puts "fault: $top.phys.v without fill, decap and taps"

# A GDS cut short
set file [open $source/$top.gds rb]
set head [read $file 1000000]
close $file
write_text $target/$top.gds $head
puts "fault: $top.gds cut after [string length $head] bytes"
