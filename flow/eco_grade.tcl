# ==============================================================================
#  eco_grade.tcl              routed ECO timing at one speed grade
# ==============================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/eco_common.tcl
open_stage_corners eco_finish
read_clocked_constraints

set grade [setting ECO_GRADE 177]
set report [open $result_dir/eco_grade_$grade.rpt w]

# ------------------------------------------------------------------------------
#  Whole database
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules -for_timing
puts $report "func mode, final, $grade MHz grade:"
report_corner_slacks $report
puts $report ""

# ------------------------------------------------------------------------------
#  Paths through the patch
# ------------------------------------------------------------------------------
# The patch is the apply stage's cells with the buffers that the repairs
# added to it.
set names {}
foreach list {eco_new_cells eco_timing_cells eco_shift_cells} {
  foreach name [eco_read_list $result_dir/$list.txt] {
    set inst [eco_inst $name]
    if {$inst ne "NULL"} {
      lappend names [$inst getName]
    }
  }
}
if {$names eq ""} {
  error "no patch cell found in the database"
}
set cells [get_cells $names]
report_checks -path_delay max -through $cells -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 -scenes slow > $result_dir/eco_grade_${grade}_patch_setup.rpt
report_checks -path_delay min -through $cells -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 -scenes fast > $result_dir/eco_grade_${grade}_patch_hold.rpt
foreach {kind path} [list setup $result_dir/eco_grade_${grade}_patch_setup.rpt \
                          hold  $result_dir/eco_grade_${grade}_patch_hold.rpt] {
  if {![regexp -line {^\s*([-0-9.]+)\s+slack} [exec cat $path] -> slack]} {
    error "no slack in $path"
  }
  slack_line $report "worst $kind path through the patch" $slack
}
puts $report [format "%-36s %8d" "patch cells" [llength $names]]
close $report
puts [exec cat $result_dir/eco_grade_$grade.rpt]
