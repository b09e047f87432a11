# ==============================================================================
#  eco_place.tcl                   new cells of the ECO on free sites
# ==============================================================================

source flow/common.tcl
source flow/eco_common.tcl
open_stage eco_apply

set block [ord::get_db_block]
set report [open $result_dir/eco_place.rpt w]
set new_cells [lmap name [eco_read_list $result_dir/eco_new_cells.txt] {eco_inst $name}]
if {"NULL" in $new_cells} {
  error "a new cell of the apply stage is missing"
}

# ------------------------------------------------------------------------------
#  Sites
# ------------------------------------------------------------------------------
eco_aim_cells $new_cells
set places [eco_lock $new_cells]
set fill_removed [eco_place_cells $new_cells $report]

# ------------------------------------------------------------------------------
#  Legalization
# ------------------------------------------------------------------------------
# The new cells already stand on free sites, so the legalizer only checks
# them. A shift it makes is logged.
set chosen [dict create]
foreach inst $new_cells {
  dict set chosen $inst [$inst getLocation]
}
detailed_placement -max_displacement $max_displacement
check_placement
set shifted 0
foreach inst $new_cells {
  if {[$inst getLocation] ne [dict get $chosen $inst]} {
    incr shifted
    eco_log $report "legalizer moved [$inst getName] from [dict get $chosen $inst] to [$inst getLocation]"
  }
}
set moved [eco_unlock $places]
if {$moved > 0} {
  close $report
  error "$moved start cells moved"
}
global_connect

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
eco_write_list $result_dir/eco_fill_removed.txt $fill_removed
puts $report ""
puts $report [format "%-36s %8d" "cells added" [llength $new_cells]]
puts $report [format "%-36s %8d" "fill cells removed" [llength $fill_removed]]
puts $report [format "%-36s %8d" "new cells moved by the legalizer" $shifted]
puts $report [format "%-36s %8d" "start cells moved" $moved]
close $report
puts [exec tail -4 $result_dir/eco_place.rpt]

save_stage eco_place
