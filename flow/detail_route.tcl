# ==============================================================================
#  detail_route.tcl                  filler cells and detailed routing
# ==============================================================================

source flow/common.tcl
source flow/corners.tcl
open_stage_corners global_route
read_clocked_constraints

# ------------------------------------------------------------------------------
#  Filler cells
# ------------------------------------------------------------------------------
# Plain fill cells only, since the kit's decap cells break rule M1.b. They go
# in ahead of routing, which then keeps clear of them.
filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
#  Detailed routing
# ------------------------------------------------------------------------------
# A time limit stops a route that does not converge, with its violations
# left in the report.
estimate_parasitics -global_routing
detailed_route -output_drc $result_dir/detail_route_drc.rpt -or_seed $route_seed \
  -droute_time_limit $route_time_limit -verbose 1

set markers 0
if {[file exists $result_dir/detail_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $result_dir/detail_route_drc.rpt]]
}
set report [open $result_dir/detail_route.rpt w]
puts $report [format "%-32s %10d" "router violations" $markers]
puts $report [format "%-32s %10d" "antenna nets" [check_antennas]]
close $report
puts [exec cat $result_dir/detail_route.rpt]

save_stage detail_route
