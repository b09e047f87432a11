# ==============================================================================
#  global_route.tcl               global routes, their timing and antennas
# ==============================================================================

source flow/common.tcl
source flow/corners.tcl
open_stage_corners shift_hold
read_clocked_constraints

# ------------------------------------------------------------------------------
#  Global routing
# ------------------------------------------------------------------------------
# Crowding Metal2 slows detailed routing most, so its capacity is cut hardest.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The channels between macros hold no cells, so Metal2 there needs no room
# for pin access. Vertical routes that cross the macro rows pass only there.
# Halos were tried too, and drew more routes to the macro edges.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    set_global_routing_region_adjustment \
      [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \
      -layer Metal2 -adjustment $channel_metal2_adjustment
  }
}
set_global_routing_random -seed $route_seed

global_route -guide_file $result_dir/global_route.guide \
  -congestion_report_file $result_dir/global_route_congestion.rpt -verbose

# ------------------------------------------------------------------------------
#  Timing on the global routes
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -scenes slow > $result_dir/global_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $result_dir/global_route_limits.rpt

set report [open $result_dir/global_route.rpt w]
report_corner_slacks $report
close $report

# ------------------------------------------------------------------------------
#  Repair on the global routes
# ------------------------------------------------------------------------------
# Scan paths between neighbouring flops of different clock leaves lose their
# small hold margin once wires follow the routes, so hold is repaired again
# here, with the routes updated after it.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
set report [open $result_dir/global_route.rpt a]
puts $report "after repair on the global routes:"
report_corner_slacks $report
close $report

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
# Diodes go in on the global routes, where there is still room in the rows.
# The detailed router cures what is left with metal bridges.
set violations [check_antennas]
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
set remaining [check_antennas]

estimate_parasitics -global_routing
set report [open $result_dir/global_route.rpt a]
puts $report [format "%-32s %10d" "antenna nets before repair" $violations]
puts $report [format "%-32s %10d" "antenna nets after repair" $remaining]
puts $report "after antenna repair:"
report_corner_slacks $report
puts $report [format "%-32s %10d" "hold buffers" [llength [hold_buffers]]]
puts $report [format "%-32s %10.2f %%" "hold buffer share" [hold_buffer_share]]
close $report
puts [exec cat $result_dir/global_route.rpt]

check_placement
save_stage global_route
