# ==============================================================================
#  repair.tcl                     setup and hold repair after the clock tree
# ==============================================================================

source flow/common.tcl
source flow/corners.tcl
open_stage_corners cts
read_clocked_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------------------
# Sign-off wants a buffer between every switching port and its logic. Clock
# ports already drive their trees, and the scan enable its own buffer tree.
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
#  Setup
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns

# ------------------------------------------------------------------------------
#  Hold
# ------------------------------------------------------------------------------
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement -max_displacement $max_displacement
check_placement
global_connect

# ------------------------------------------------------------------------------
#  Timing after repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -scenes slow > $result_dir/repair_timing.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $result_dir/repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $result_dir/repair_limits.rpt

set least [report_sram_leads $result_dir/repair_clock.rpt]

set report [open $result_dir/repair.rpt w]
report_corner_slacks $report
dict for {corner lead} $least {
  slack_line $report "least SRAM lead, $corner" $lead
}
puts $report [format "%-32s %10d" "hold buffers" [llength [hold_buffers]]]
puts $report [format "%-32s %10.1f um2" "standard cell area" [cell_area [$block getInsts]]]
puts $report [format "%-32s %10.2f %%" "hold buffer share" [hold_buffer_share]]
close $report
puts [exec cat $result_dir/repair.rpt]
report_design_area

save_stage repair
