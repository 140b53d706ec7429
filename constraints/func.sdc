# ============================================================================
# func.sdc
# Functional mode constraints for bvh_encoder
# ============================================================================

# Times are in ps and capacitances in fF. The B0 timing ECO reads this file
# with CORE_PERIOD set to 666.6.
if {![info exists ::CORE_PERIOD]} {
    set ::CORE_PERIOD [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 694.4}]
}
set reg_period 4000.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $::CORE_PERIOD [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low in functional operation, which selects the data
# input of every scan flop and hands clock gating to the functional enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# core_clk: build-unit input, west edge
# ----------------------------------------------------------------------------
set bu_inputs [get_ports {bu_valid bu_last bu_data[*]}]
set bu_budget [expr {0.45 * $::CORE_PERIOD}]
set_input_delay {*}$core_reference -max $bu_budget $bu_inputs
set_input_delay {*}$core_reference -min 0 $bu_inputs
set_output_delay {*}$core_reference -max $bu_budget [get_ports bu_ready]
set_output_delay {*}$core_reference -min 0 [get_ports bu_ready]

# ----------------------------------------------------------------------------
# core_clk: L2 write, south edge
# ----------------------------------------------------------------------------
set l2_outputs [get_ports {l2_valid l2_addr[*] l2_data[*]}]
set l2_budget [expr {0.50 * $::CORE_PERIOD}]
set_output_delay {*}$core_reference -max $l2_budget $l2_outputs
set_output_delay {*}$core_reference -min 0 $l2_outputs
set_input_delay {*}$core_reference -max $l2_budget [get_ports l2_ready]
set_input_delay {*}$core_reference -min 0 [get_ports l2_ready]

# ----------------------------------------------------------------------------
# core_clk: scan chains 0 to 14
# ----------------------------------------------------------------------------
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_inputs [get_ports [concat scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_reference -max [expr {0.45 * $::CORE_PERIOD}] $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max [expr {0.50 * $::CORE_PERIOD}] $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# ----------------------------------------------------------------------------
# reg_clk: register port, north edge
# ----------------------------------------------------------------------------
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_reference -max 1600 $reg_inputs
set_input_delay {*}$reg_reference -min 0 $reg_inputs
set_output_delay {*}$reg_reference -max 1600 $reg_outputs
set_output_delay {*}$reg_reference -min 0 $reg_outputs

# ----------------------------------------------------------------------------
# reg_clk: scan chain 15
# ----------------------------------------------------------------------------
set_input_delay {*}$reg_reference -max [expr {0.45 * $reg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$reg_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_reference -max [expr {0.50 * $reg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$reg_reference -min 0 [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter through their own
# synchronizer. The input delays only name the clock that samples each one,
# and the bound below replaces their setup check.
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$reg_reference 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] $::CORE_PERIOD
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing is a synchronized request or
# acknowledge with its data held stable, so the path is bounded to one core
# period to keep the bus within a capture cycle, and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $::CORE_PERIOD
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $::CORE_PERIOD
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
