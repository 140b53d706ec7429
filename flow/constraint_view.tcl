# ============================================================================
# constraint_view.tcl
# Flat constraints of one mode on a routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
set view_dir $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)

# The port delays count from the register nearest the mean clock arrival,
# which the constraints choose once the tree and its wires are known.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $view_dir/${top}_$mode.sdc
