# ==============================================================================
#  eco_finish.tcl            antennas, fill and final views of the ECO
# ==============================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/eco_common.tcl
open_stage_corners eco_shift
read_clocked_constraints

set block [ord::get_db_block]
set report [open $result_dir/eco_finish.rpt w]

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------
# The router cures antennas as it goes. A net left over gets diodes, which
# take free sites as the new cells did, and its wires are routed again.
set diodes {}
set fill_removed {}
set markers 0
set eco_overflow 0
set eco_overflow_free 1
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antennas [check_antennas]
  if {$antennas == 0} {
    break
  }
  eco_log $report "antenna round $round: $antennas nets"
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  repair_antennas $antenna_diode -diode_only -ratio_margin $antenna_margin
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} {
      lappend added $inst
      set eco_aim($inst) [centre $inst]
    }
  }
  lappend diodes {*}[lmap inst $added {$inst getName}]
  set places [eco_lock $added]
  lappend fill_removed {*}[eco_place_cells $added $report]
  detailed_placement -max_displacement $max_displacement
  check_placement
  if {[eco_unlock $places] > 0} {
    error "start cells moved in legalization"
  }
  global_connect
  set nets [lmap inst $added {[[lindex [signal_inputs $inst] 0] getNet] getName}]
  eco_route_setup
  set markers [eco_route_nets [eco_signal_nets $nets] $result_dir/eco_finish_drc.rpt]
}
set antennas [check_antennas]

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------
# Gaps that the new cells left in the rows are filled again.
set fill_before [llength [lmap inst [$block getInsts] \
  {expr {[regexp $eco_fill_rule [[$inst getMaster] getName]] ? $inst : [continue]}}]]
filler_placement $filler_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set fill_after [llength [lmap inst [$block getInsts] \
  {expr {[regexp $eco_fill_rule [[$inst getMaster] getName]] ? $inst : [continue]}}]]

# ------------------------------------------------------------------------------
#  Final views
# ------------------------------------------------------------------------------
save_stage eco_finish
write_def $result_dir/final.def
write_db $result_dir/final.odb
write_verilog $result_dir/final.v

# ------------------------------------------------------------------------------
#  Routed timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -scenes slow > $result_dir/eco_finish_timing.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -scenes fast > $result_dir/eco_finish_hold.rpt
set least [report_sram_leads $result_dir/eco_finish_clock.rpt]

puts $report "func mode, final:"
report_corner_slacks $report
dict for {corner lead} $least {
  slack_line $report "least SRAM lead, $corner" $lead
}
puts $report ""
puts $report [format "%-36s %8d" "antenna diodes added" [llength $diodes]]
puts $report [format "%-36s %8d" "antenna nets" $antennas]
set overflow_ok [eco_overflow_line $report]
puts $report [format "%-36s %8d" "router violations" $markers]
puts $report [format "%-36s %8d" "fill cells placed" [expr {$fill_after - $fill_before}]]
puts $report [format "%-36s %8d" "hold buffers" [llength [hold_buffers]]]
puts $report [format "%-36s %8.2f %%" "hold buffer share" [hold_buffer_share]]
close $report
eco_write_list $result_dir/eco_finish_cells.txt $diodes
eco_write_list $result_dir/eco_finish_fill_removed.txt $fill_removed
puts [exec cat $result_dir/eco_finish.rpt]
if {$antennas > 0 || $markers > 0 || !$overflow_ok} {
  error "$antennas antenna nets, $markers router violations and overflow [eco_overflow] are left"
}
