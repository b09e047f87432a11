# ==============================================================================
#  detail_place.tcl              repair, legal placement and placed timing
# ==============================================================================

source flow/common.tcl
open_stage scan_stitch
read_constraints

# ------------------------------------------------------------------------------
#  Repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

detailed_placement -max_displacement $max_displacement
check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
#  Placed timing at the slow corner
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $result_dir/detail_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $result_dir/detail_place_limits.rpt

set report [open $result_dir/detail_place.rpt w]
puts $report [format "%-24s %10.3f ns" "worst setup slack" [sta::worst_slack -max]]
puts $report [format "%-24s %10.3f ns" "total negative slack" [sta::total_negative_slack -max]]
close $report
puts [exec cat $result_dir/detail_place.rpt]
report_design_area

save_stage detail_place
write_verilog $result_dir/detail_place.v
