# ==============================================================================
#  pins.tcl                            block pins by interface and edge
# ==============================================================================

source flow/common.tcl
open_stage macros

set block [ord::get_db_block]

# Release 1.1 keeps every signal pin where release 1.0 put it, so that the
# chip's routing to the block stays as it is. The table is taken from the
# abstract of release 1.0, and the report below holds each group to its edge
# and stretch as before.
source flow/pin_positions.tcl
foreach {name layer x y width height} $pin_positions {
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin table names $name, which is no port"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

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
