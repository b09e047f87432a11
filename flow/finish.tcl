# ==============================================================================
#  finish.tcl                     antennas, fill and routed timing
# ==============================================================================

source flow/common.tcl
source flow/corners.tcl
open_stage_corners detail_route
read_clocked_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
# The router cures antennas as it goes. Any net left is repaired and the
# touched nets are routed again, at most antenna_rounds times, and the
# router's report of that route replaces the one of the detailed route.
set drc_report $result_dir/detail_route_drc.rpt
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antennas [check_antennas]
  if {$antennas == 0} {
    break
  }
  puts "antenna round $round: $antennas nets"
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  set drc_report $result_dir/finish_drc.rpt
  detailed_route -output_drc $drc_report -or_seed $route_seed -droute_time_limit $route_time_limit \
    -verbose 1
}
set antennas [check_antennas]
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------
# Gaps that diodes or repairs opened in the rows are filled again.
filler_placement $filler_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
#  Stage database
# ------------------------------------------------------------------------------
# The database is written before extraction, which drops the router's
# patches. The ECO stage after this one writes the final views.
save_stage finish

# ------------------------------------------------------------------------------
#  Routed timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -scenes slow > $result_dir/finish_timing.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -scenes fast > $result_dir/finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $result_dir/finish_limits.rpt

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set cell_area [cell_area [$block getInsts]]

set least [report_sram_leads $result_dir/finish_clock.rpt]

set report [open $result_dir/finish.rpt w]
report_corner_slacks $report
dict for {corner lead} $least {
  slack_line $report "least SRAM lead, $corner" $lead
}
puts $report [format "%-32s %10d" "router violations" $markers]
puts $report [format "%-32s %10d" "antenna nets" $antennas]
puts $report [format "%-32s %10d" "standard cells" $cells]
puts $report [format "%-32s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-32s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-32s %10.1f um2" "core area" $core_area]
puts $report [format "%-32s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-32s %10d" "hold buffers" [llength [hold_buffers]]]
puts $report [format "%-32s %10.2f %%" "hold buffer share" [hold_buffer_share]]
close $report
puts [exec cat $result_dir/finish.rpt]
