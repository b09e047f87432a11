# ==============================================================================
#  failing_endpoints.tcl            setup endpoints below a slack at one stage
# ==============================================================================

source flow/common.tcl
set stage     [setting FAILING_STAGE     detail_place]
set threshold [setting FAILING_THRESHOLD 0.0]
set out       [setting FAILING_OUT       $result_dir/failing_endpoints.tsv]

open_stage $stage
read_constraints
if {$stage in {detail_place place scan_stitch}} {
  estimate_parasitics -placement
} else {
  read_clocked_constraints
}

# ------------------------------------------------------------------------------
#  Endpoints
# ------------------------------------------------------------------------------
set file [open $out w]
puts $file "slack\tendpoint\tstartpoint"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $threshold -sort_by_slack] {
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_property $path startpoint]
  puts $file [format "%.3f\t%s\t%s" [get_property $path slack] $end [get_full_name $start]]
  incr count
}
close $file
puts "failing_endpoints: $count endpoints at or below $threshold ns on $stage"
