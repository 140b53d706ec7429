# ============================================================================
# shift.sdc
# Scan shift mode constraints for bvh_encoder
# ============================================================================

# Times are in ps and capacitances in fF. The tester shifts both clocks at
# 100 MHz.
if {![info exists ::SHIFT_PERIOD]} {
    set ::SHIFT_PERIOD 10000.0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $::SHIFT_PERIOD [get_ports core_clk]
create_clock -name reg_clk -period $::SHIFT_PERIOD [get_ports reg_clk]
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
# Scan enable is held high while shifting, which selects the scan input of
# every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]
set budget [expr {0.40 * $::SHIFT_PERIOD}]

# ----------------------------------------------------------------------------
# core_clk: build-unit input, L2 write and scan chains 0 to 14
# ----------------------------------------------------------------------------
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs [get_ports [concat bu_valid bu_last {bu_data[*]} l2_ready scan_en \
    [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat bu_ready l2_valid {l2_addr[*]} {l2_data[*]} \
    [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core_reference -max $budget $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $budget $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# ----------------------------------------------------------------------------
# reg_clk: register port and scan chain 15
# ----------------------------------------------------------------------------
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$reg_reference -max $budget $reg_inputs
set_input_delay {*}$reg_reference -min 0 $reg_inputs
set_output_delay {*}$reg_reference -max $budget $reg_outputs
set_output_delay {*}$reg_reference -min 0 $reg_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter through their own
# synchronizer. The input delays only name the clock that samples each one,
# and the bound below replaces their setup check.
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$reg_reference 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}] $::SHIFT_PERIOD
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous and no chain crosses between them. The
# functional crossings keep the bound of one period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $::SHIFT_PERIOD
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $::SHIFT_PERIOD
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
