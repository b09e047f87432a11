# ==============================================================================
# synth.tcl : gatesyn synthesis script
# ==============================================================================

set_thread_count $env(THREADS)

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------
# The reduced Liberty comes first, so it sets the time and load units.
read_liberty {*}$env(SYNTH_LIBS) {*}$env(SYNTH_MACRO_LIBS)

# The technology LEF gives the wire estimate. Without it the library's wire
# load model is taken, which more than doubles the buffering of this block.
set lefs $env(SYNTH_LEFS)
read_lef -tech [lindex $lefs 0]
read_lef -library {*}[lrange $lefs 1 end]

# ------------------------------------------------------------------------------
#  Register policy
# ------------------------------------------------------------------------------
# Registers keep the names and values of the RTL, so that sign-off can pair
# them with the source. Constant and equal registers stay too.
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity
set_reset_inputs {rst_n fb_rst_n}

# ------------------------------------------------------------------------------
#  Read and link
# ------------------------------------------------------------------------------
set top $env(SYNTH_TOP)
read_rtl -top $top {*}$env(SYNTH_RTL)
link_design $top

foreach file $env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $file
}

# ------------------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------------------
# Clock gates come only from the RTL's clock_gate wrappers. The tool ties the
# test enable of the gates that it infers to a constant, and every gate of
# this design must open on scan_en.
set_clock_gating -off

set out $env(SYNTH_OUT)
synthesize -stages $out/stages

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results
report_cell_usage -flat
report_checks -path_count 5 -format end
report_wns
report_tns
