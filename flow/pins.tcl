# ==============================================================================
#  pins.tcl                            block pins by interface and edge
# ==============================================================================

source flow/common.tcl
open_stage macros

set block [ord::get_db_block]

set stretches [pin_stretches]
array set side {west left east right south bottom}

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
foreach {pattern edge part} $pin_table {
  lassign [dict get $stretches $part] begin end
  if {$edge eq "south"} {
    set clearance $south_pin_clearance
  } else {
    set clearance $pin_band_clearance
  }
  set begin [expr {$begin + $clearance}]
  set end   [expr {$end - $clearance}]
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {$names eq ""} {
    error "no port matches $pattern"
  }
  set_io_pin_constraint -pin_names $names -region $side($edge):$begin-$end
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
  -corner_avoidance $pin_corner_keepout

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set unplaced 0
set report [open $result_dir/pins.rpt w]
puts $report [format "%-14s %-6s %-7s %5s %10s %10s" group edge stretch pins from to]
foreach {pattern edge part} $pin_table {
  set low  1e9
  set high -1e9
  set count 0
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        incr unplaced
        continue
      }
      set box [$bpin getBBox]
      if {$edge eq "south"} {
        set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      } else {
        set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set low  [expr {min($low, $position)}]
      set high [expr {max($high, $position)}]
      incr count
    }
  }
  puts $report [format "%-14s %-6s %-7s %5d %10.2f %10.2f" $pattern $edge $part $count $low $high]
}
close $report
puts [exec cat $result_dir/pins.rpt]
if {$unplaced > 0} {
  error "$unplaced pins were left unplaced"
}

save_stage pins
