# ==============================================================================
#  eco_route.tcl                 incremental routing of the touched nets
# ==============================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/eco_common.tcl
open_stage_corners eco_place
read_clocked_constraints

set block [ord::get_db_block]
set report [open $result_dir/eco_route.rpt w]

# ------------------------------------------------------------------------------
#  Nets to route
# ------------------------------------------------------------------------------
# The nets that the apply stage touched, and any other net that has pins but
# no wire, which would otherwise be left open.
set touched [eco_read_list $result_dir/eco_touched_nets.txt]
set unrouted [eco_unrouted]
foreach name $unrouted {
  if {$name ni $touched} {
    eco_log $report "unrouted net $name joins the touched nets"
  }
}
set nets [eco_signal_nets [concat $touched $unrouted]]
set before [eco_wire_shapes]

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
eco_route_setup
set markers [eco_route_nets $nets $result_dir/eco_route_drc.rpt]

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
set open [eco_unrouted]
foreach name $open {
  eco_log $report "net $name has no wire after the route"
}
set changed [eco_changed_wires $before]
set antennas [check_antennas]
set signal_nets [llength [eco_signal_nets [lmap net [$block getNets] {$net getName}]]]

puts $report ""
puts $report [format "%-36s %8d" "nets given to the router" [llength $nets]]
puts $report [format "%-36s %8d" "nets whose wires changed" [llength $changed]]
puts $report [format "%-36s %8.3f %%" "share of the signal nets" [expr {100.0 * [llength $changed] / $signal_nets}]]
set overflow_ok [eco_overflow_line $report]
puts $report [format "%-36s %8d" "router violations" $markers]
puts $report [format "%-36s %8d" "nets without wire" [llength $open]]
puts $report [format "%-36s %8d" "antenna nets" $antennas]
close $report
eco_write_list $result_dir/eco_route_changed.txt $changed
puts [exec tail -8 $result_dir/eco_route.rpt]
if {$open ne "" || $markers > 0 || !$overflow_ok} {
  error "the route left [llength $open] nets open, $markers violations and overflow [eco_overflow]"
}

save_stage eco_route
