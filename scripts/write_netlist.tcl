# ==============================================================================
# write_netlist.tcl : gate-level netlist of a layout stage
# ==============================================================================

source flow/common.tcl

open_stage $::env(NETLIST_STAGE)
write_verilog $::env(NETLIST_OUT)
