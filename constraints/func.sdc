# ==============================================================================
# func.sdc : functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

# The periods come from the grade's file (grade_133.sdc or grade_177.sdc),
# which is read ahead of this one.
foreach grade_value {clk_period fb_clk_period clk_setup_unc fb_clk_setup_unc} {
    if {![info exists ::$grade_value]} {
        error "func.sdc: $grade_value is not set; read a grade file (grade_133.sdc or grade_177.sdc) first"
    }
}

create_clock -name clk    -period $::clk_period    [get_ports clk]
create_clock -name fb_clk -period $::fb_clk_period [get_ports fb_clk]

set_clock_uncertainty -setup $::clk_setup_unc    [get_clocks clk]
set_clock_uncertainty -setup $::fb_clk_setup_unc [get_clocks fb_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {clk fb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_gating_check -setup 0.0 -hold 0.0

# ------------------------------------------------------------------------------
#  Mode
# ------------------------------------------------------------------------------

# Scan is off in functional operation, so the scan muxes and reset bypasses
# are held at their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
#  clk: modem interface
# ------------------------------------------------------------------------------

set modem_inputs  [get_ports {tx0_* tx1_* cfg_valid cfg_data[*] sts_ready}]
set modem_outputs [get_ports {tx_strobe cfg_ready sts_valid sts_last sts_data[*]}]
set core          [at_mean_arrival clk]

set_input_delay  {*}$core -max 3.0 $modem_inputs
set_input_delay  {*}$core -min 0.0 $modem_inputs
set_output_delay {*}$core -max 3.0 $modem_outputs
set_output_delay {*}$core -min 0.0 $modem_outputs

# ------------------------------------------------------------------------------
#  clk: DAC interface
# ------------------------------------------------------------------------------

set_output_delay {*}$core -max 4.1 $dac_ports
set_output_delay {*}$core -min 0.0 $dac_ports

# ------------------------------------------------------------------------------
#  fb_clk: observation receiver
# ------------------------------------------------------------------------------

set feedback_inputs [get_ports {fb_i[*] fb_q[*]}]
set feedback        [at_mean_arrival fb_clk]

set_input_delay {*}$feedback -max 13.5 $feedback_inputs
set_input_delay {*}$feedback -min  0.0 $feedback_inputs

# ------------------------------------------------------------------------------
#  Resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous inputs that reach only reset synchronizers, the
# port reset flop of rst_n among them, so their paths are bounded to one core
# period and have no hold check.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports {rst_n fb_rst_n}]
set_false_path -hold -from [get_ports {rst_n fb_rst_n}]

# ------------------------------------------------------------------------------
#  Test ports
# ------------------------------------------------------------------------------

# The scan ports are quiet in functional operation and are timed in shift
# mode. They keep a bound here so that no path from them is left open.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $::clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
#  Crossings between clk and fb_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. The FIFO's Gray pointers and the feedback
# reset flag pass through two-flop synchronizers, and the FIFO words are held
# until the pointer has crossed. Each direction is bounded to one core period
# to keep the pointer bits within one cycle of each other.
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fb_clk]
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks clk]
