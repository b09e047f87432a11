# ==============================================================================
#  place.tcl                                 global placement of the cells
# ==============================================================================

source flow/common.tcl
open_stage pdn
read_constraints

set block [ord::get_db_block]

# The scan enable tree is built by location once the chains are stitched, so
# placement leaves that net alone.
set_dont_touch [get_nets $scan_enable_port]

# ------------------------------------------------------------------------------
#  SRAM data-out registers
# ------------------------------------------------------------------------------
# An SRAM output pin allows 64 fF, so the register behind it must lie within
# dout_reach of the pin. Regions along each SRAM's pin edge, reaching
# dout_depth past the halo and at most dout_segment wide, hold the registers of
# the pins above them, which keeps every one within reach.
set core [$block getCoreArea]
set grouped [dict create]
set regions 0
foreach macro [concat [instances_of $lut_master] [instances_of $delay_master] [instances_of $capture_master]] {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set y2 [expr {[$box yMin] - [dbu $macro_halo]}]
    set y1 [expr {max([$core yMin], $y2 - [dbu $dout_depth])}]
  } else {
    set y1 [expr {[$box yMax] + [dbu $macro_halo]}]
    set y2 [expr {min([$core yMax], $y1 + [dbu $dout_depth])}]
  }
  set segments [expr {int(ceil([um [$box dx]] / $dout_segment))}]
  set width [expr {double([$box dx]) / $segments}]
  set groups [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set segment [expr {min($segments - 1, int(($x - [$box xMin]) / $width))}]
    if {![dict exists $groups $segment]} {
      set name "dout_[string map {. _ / _} [$macro getName]]_$segment"
      set x1 [expr {round([$box xMin] + $segment * $width)}]
      set x2 [expr {round([$box xMin] + ($segment + 1) * $width)}]
      set region [odb::dbRegion_create $block $name]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region $x1 $y1 $x2 $y2
      dict set groups $segment [odb::dbGroup_create $region $name]
      incr regions
    }
    foreach register [output_registers $macro [[$iterm getMTerm] getName]] {
      if {![dict exists $grouped $register]} {
        [dict get $groups $segment] addInst $register
        dict set grouped $register 1
      }
    }
  }
}

if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density -random_seed $place_seed
} else {
  global_placement -density $place_density -random_seed $place_seed
}

# Buffers that the placer adds need their supply pins joined.
global_connect

estimate_parasitics -placement
set report [open $result_dir/place.rpt w]
puts $report [format "%-24s %10d" "SRAM data-out registers" [dict size $grouped]]
puts $report [format "%-24s %10d" "their regions" $regions]
puts $report [format "%-24s %10.3f ns" "worst setup slack" [sta::worst_slack -max]]
puts $report [format "%-24s %10.3f ns" "total negative slack" [sta::total_negative_slack -max]]
close $report
puts [exec cat $result_dir/place.rpt]

save_stage place
