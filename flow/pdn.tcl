# ==============================================================================
#  pdn.tcl                          power grid for the cells and the SRAMs
# ==============================================================================

source flow/common.tcl
open_stage scan_swap

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------
# The SRAM array supply VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------
# TopMetal2 belongs to the chip, so the block pins are the TopMetal1 straps.
# The grid generator snaps a strap that it must move to the layer's tracks,
# which the floorplan leaves out above Metal5, so TopMetal1 gets the LEF's.
make_tracks TopMetal1
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $core_strap_width \
  -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
#  SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross every one
# of them. The pitch puts at least one VDD strap over the VDD! pins and one
# over the VDDARRAY! pins in either orientation.
define_pdn_grid -name sram_grid -macro -cells [join $sram_masters |] \
  -voltage_domains CORE -halo $sram_grid_halo -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set report [open $result_dir/pdn.rpt w]
puts $report [format "%-6s %-10s %8s %8s" net layer shapes vias]
foreach net {VDD VSS} {
  set shapes [dict create]
  set vias [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict incr vias [[$via getTopLayer] getName]
      } else {
        dict incr shapes [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set count_shapes [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : 0}]
    set count_vias   [expr {[dict exists $vias $layer] ? [dict get $vias $layer] : 0}]
    puts $report [format "%-6s %-10s %8d %8d" $net $layer $count_shapes $count_vias]
  }
}
close $report
puts [exec cat $result_dir/pdn.rpt]

save_stage pdn
