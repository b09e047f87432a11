# ==============================================================================
#  place.tcl                                 global placement of the cells
# ==============================================================================

source flow/common.tcl
open_stage pdn
read_constraints

# The scan enable tree is built by location once the chains are stitched, so
# placement leaves that net alone.
set_dont_touch [get_nets $scan_enable_port]

if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

# Buffers that the placer adds need their supply pins joined.
global_connect

estimate_parasitics -placement
set report [open $result_dir/place.rpt w]
puts $report [format "%-24s %10.3f ns" "worst setup slack" [sta::worst_slack -max]]
puts $report [format "%-24s %10.3f ns" "total negative slack" [sta::total_negative_slack -max]]
close $report
puts [exec cat $result_dir/place.rpt]

save_stage place
