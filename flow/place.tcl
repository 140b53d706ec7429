# ============================================================================
# place.tcl
# Global and detailed placement with design repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/scan.tcl

# Global placement
# SLVT stays out of buffering and sizing for slew and load, and is kept for
# the late paths that timing repair finds.
set_dont_use $repair_only
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage global_place

# Scan chains
stitch_scan_chains $scan_chains $scan_band

# Port buffers
# buffer_ports leaves out scan_en, which case analysis holds, so it gets its
# buffer by hand.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_buffer -net_name scan_en_buffered

# Electrical repair
repair_design
detailed_placement
estimate_parasitics -placement
report_stage repair_design

# Timing repair
# Freeing SLVT frees its barred cells too, so the bar is set again.
unset_dont_use $repair_only
set_dont_use $dont_use
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage place

save_stage place
