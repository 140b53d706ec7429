# ============================================================================
# model_constraints.tcl
# Functional constraints without port drivers, for timing models
# ============================================================================

# The model writer can count an input's driving cell into the block's arcs,
# and the top would then read hold better than flat timing. The copy leaves
# out every set_driving_cell and stops if there is none to leave out, since
# the source would then have changed its form.
lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept "# $line (left out of the timing model's constraints)"
        incr dropped
    } else {
        lappend kept $line
    }
}
if {!$dropped} { error "model_constraints: $source sets no driving cell" }

set file [open $target w]
puts -nonewline $file [join $kept \n]
close $file
puts "model_constraints: $dropped driving-cell line(s) left out of $target"
