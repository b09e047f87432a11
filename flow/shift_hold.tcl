# ==============================================================================
#  shift_hold.tcl                   hold repair of the scan shift paths
# ==============================================================================
# The functional constraints hold scan_en low and take no hold check from the
# scan inputs, so the repair stage before this one leaves the shift paths
# alone. This stage times the same database under the shift constraints at
# both corners and pads the shift paths that miss hold. Setup in shift has a
# 40 ns period and is not repaired here.

source flow/common.tcl
source flow/corners.tcl
open_stage_corners repair

set sdc_file $shift_sdc_file
read_clocked_constraints

set report [open $result_dir/shift_hold.rpt w]
puts $report "before the shift hold repair"
report_corner_slacks $report
set buffers_before [llength [hold_buffers]]

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement -max_displacement $max_displacement
check_placement
global_connect

estimate_parasitics -placement
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $result_dir/shift_hold_paths.rpt

puts $report ""
puts $report "after the shift hold repair"
report_corner_slacks $report
puts $report [format "%-32s %10d" "hold buffers added in shift" \
  [expr {[llength [hold_buffers]] - $buffers_before}]]
puts $report [format "%-32s %10.2f %%" "hold buffer share" [hold_buffer_share]]
close $report
puts [exec cat $result_dir/shift_hold.rpt]

save_stage shift_hold
