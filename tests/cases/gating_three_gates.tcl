# ==============================================================================
#  gating_three_gates.tcl       routed netlist with a flop behind three gates
# ==============================================================================

source flow/common.tcl

set good_netlist [setting GATING_NETLIST     $result_dir/final.v]
set bad_netlist  [setting GATING_BAD_NETLIST $result_dir/three_gates.v]
set flop_name    [setting GATING_BAD_FLOP    {u_chain0.u_window.cur_q[3][11]$_DFF_PP0_}]
set unit_gate    u_chain0.u_clock_gate.u_cell

read_lefs
read_verilog $good_netlist
link_design $design

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate   [$block findInst $unit_gate]
set flop   [$block findInst [string map {[ \\[ ] \\]} $flop_name]]
if {$gate eq "NULL" || $flop eq "NULL"} {
  puts "gating_three_gates: no $unit_gate or no $flop_name"
  exit 1
}

# New gate in front of a clock pin
proc insert_gate {name clock_pin} {
  global block master gate
  set gate_net [odb::dbNet_create $block ${name}_clock]
  set new_gate [odb::dbInst_create $block $master $name]
  [$new_gate findITerm CLK] connect [$clock_pin getNet]
  [$new_gate findITerm GATE] connect [[$gate findITerm GATE] getNet]
  [$new_gate findITerm SCE] connect [[$gate findITerm SCE] getNet]
  [$new_gate findITerm GCLK] connect $gate_net
  $clock_pin disconnect
  $clock_pin connect $gate_net
}

# The flop already hangs on the chain 0 gate and its entry gate, so a new
# gate in front of its clock pin puts it at depth 3.
insert_gate u_chain0.u_window.u_extra_gate [$flop findITerm CLK]
write_verilog $bad_netlist
puts "$flop_name hangs on $unit_gate, its entry gate and u_chain0.u_window.u_extra_gate"
