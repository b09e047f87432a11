# ==============================================================================
#  floorplan.tcl                       outline, rows and tracks from the netlist
# ==============================================================================

source flow/common.tcl

read_libraries
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
#  Cell and macro area
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  if {[regexp $flop_pattern [$master getName] -> base]} {
    set twin [$db findMaster [format $scan_twin_format $base]]
    if {$twin eq "NULL"} {
      error "flop [$inst getName] ([$master getName]) has no scan twin in the library"
    }
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
# The frozen core is a whole number of sites wide and of rows high.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "the frozen core $core_width x $core_height um is not a whole number of sites and rows"
}

set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# ------------------------------------------------------------------------------
#  Tracks
# ------------------------------------------------------------------------------
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $result_dir/floorplan.rpt w]
puts $report [format "%-28s %12.1f um2" "cell area with scan flops" $cell_area]
puts $report [format "%-28s %12d"       "flops counted as scan twins" $flop_count]
puts $report [format "%-28s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %12.2f um"  "core width" $core_width]
puts $report [format "%-28s %12.2f um"  "core height" $core_height]
puts $report [format "%-28s %12.4f"     "aspect" [expr {$core_width / $core_height}]]
puts $report [format "%-28s %12.2f %%"  "utilization" [expr {100 * $utilization}]]
close $report
puts [exec cat $result_dir/floorplan.rpt]

save_stage floorplan
