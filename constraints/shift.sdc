# ==============================================================================
# shift.sdc : scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

create_clock -name clk    -period 40.0 [get_ports clk]
create_clock -name fb_clk -period 40.0 [get_ports fb_clk]

set_clock_uncertainty -setup 1.200 [get_clocks {clk fb_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk fb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_gating_check -setup 0.0 -hold 0.0

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# Shift holds scan_mode and scan_en high, so every scan flop takes its scan
# input, the reset synchronizers pass the raw resets and the SRAMs are off.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
#  Drivers, loads and derates
# ------------------------------------------------------------------------------

set dac_ports   [get_ports {dac0_* dac1_*}]
set other_ports [get_ports {tx_strobe cfg_ready sts_valid sts_last sts_data[*] scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.050 $dac_ports
set_load 0.010 $other_ports
set_max_fanout 8 [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
#  clk: scan chains 0 to 14
# ------------------------------------------------------------------------------

set core_scan_inputs [get_ports {
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set core_scan_outputs [get_ports {
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 10.0 $core_scan_inputs
set_input_delay  {*}$core -min  0.0 $core_scan_inputs
set_output_delay {*}$core -max 10.0 $core_scan_outputs
set_output_delay {*}$core -min  0.0 $core_scan_outputs

# ------------------------------------------------------------------------------
#  fb_clk: scan chain 15
# ------------------------------------------------------------------------------

set feedback [at_mean_arrival fb_clk]

set_input_delay  {*}$feedback -max 10.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$feedback -min  0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$feedback -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$feedback -min  0.0 [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
#  Functional ports and resets
# ------------------------------------------------------------------------------

set quiet_inputs  [get_ports {tx0_* tx1_* cfg_valid cfg_data[*] sts_ready fb_i[*] fb_q[*]}]
set quiet_outputs [get_ports {tx_strobe cfg_ready sts_valid sts_last sts_data[*] dac0_* dac1_*}]

# The modem, DAC and feedback ports are quiet during shift and have no budget
# in this mode. They keep a bound of one shift period, so that no path from or
# to them is left open.
set_max_delay 40.0 -ignore_clock_latency -from $quiet_inputs
set_false_path -hold -from $quiet_inputs
set_max_delay 40.0 -ignore_clock_latency -to $quiet_outputs
set_false_path -hold -to $quiet_outputs

# In shift the raw resets reach every register through the synchronizer
# bypass. They still assert asynchronously, so they have a bound and no hold
# check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n fb_rst_n}]
set_false_path -hold -from [get_ports {rst_n fb_rst_n}]

# ------------------------------------------------------------------------------
#  Crossings between clk and fb_clk
# ------------------------------------------------------------------------------

# No chain crosses domains. The functional crossings stay asynchronous and
# are bounded to one shift period, with no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fb_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks clk]
