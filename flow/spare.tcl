# ==============================================================================
#  spare.tcl                      spare gate groups and full clusters
# ==============================================================================

source flow/common.tcl
open_stage place
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
#  Free rows
# ------------------------------------------------------------------------------
# Rows are already cut around the macro halos. Fixed cells are taken out of
# them, and the soft blockages at the channel mouths too, but for a group that
# the reach cannot get from outside a mouth.
set row_height 0
set site_width 0
set open [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  dict lappend open $y [list [$box xMin] [$box xMax]]
  dict set row_orient $y [$row getOrient]
}

proc cut_interval {intervals x1 x2} {
  set kept {}
  foreach interval $intervals {
    lassign $interval a b
    if {$x2 <= $a || $x1 >= $b} {
      lappend kept $interval
      continue
    }
    if {$x1 > $a} {
      lappend kept [list $a $x1]
    }
    if {$x2 < $b} {
      lappend kept [list $x2 $b]
    }
  }
  return $kept
}

proc cut_box {rows x1 y1 x2 y2} {
  global row_height
  dict for {y intervals} $rows {
    if {$y + $row_height > $y1 && $y < $y2} {
      dict set rows $y [cut_interval $intervals $x1 $x2]
    }
  }
  return $rows
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    set open [cut_box $open [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    set open [cut_box $open [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set mouths {}
set free $open
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend mouths [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set free [cut_box $free {*}[lindex $mouths end]]
}

proc in_mouth {x y} {
  foreach box $::mouths {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

set row_ys [lsort -integer [dict keys $open]]
set free_area 0.0
dict for {y intervals} $open {
  foreach interval $intervals {
    lassign $interval a b
    set free_area [expr {$free_area + [um [expr {$b - $a}]] * [um $row_height]}]
  }
}

# ------------------------------------------------------------------------------
#  Logic cells
# ------------------------------------------------------------------------------
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lappend logic [centre $inst]
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Repair, the scan enable tree and the clock tree add cells after this stage,
# also in the channel mouths, so the reach is planned for points along the
# rows as well as for the cells.
set demand $logic
set sample_step [dbu $spare_sample_step]
set row_index 0
foreach y [lsort -integer [dict keys $open]] {
  if {[incr row_index] % $spare_sample_rows != 0} {
    continue
  }
  foreach interval [dict get $open $y] {
    lassign $interval a b
    for {set x [expr {$a + $sample_step / 2}]} {$x < $b} {incr x $sample_step} {
      lappend demand [list $x [expr {$y + $row_height / 2}]]
    }
  }
}

# ------------------------------------------------------------------------------
#  Group placement
# ------------------------------------------------------------------------------
# A group's cells fill lines of at most spare_row_length in rows that touch,
# all starting at one x. The place nearest the target that every line fits is
# taken, searching outwards row by row.
proc line_split {masters} {
  global spare_row_length
  set limit [dbu $spare_row_length]
  set lines {}
  set line {}
  set width 0
  foreach master $masters {
    set w [$master getWidth]
    if {$line ne "" && $width + $w > $limit} {
      lappend lines [list $width $line]
      set line {}
      set width 0
    }
    lappend line $master
    incr width $w
  }
  lappend lines [list $width $line]
  return $lines
}

proc feasible {intervals width} {
  set starts {}
  foreach interval $intervals {
    lassign $interval a b
    if {$b - $a >= $width} {
      lappend starts [list $a [expr {$b - $width}]]
    }
  }
  return $starts
}

proc intersect {first second} {
  set result {}
  foreach one $first {
    foreach two $second {
      set a [expr {max([lindex $one 0], [lindex $two 0])}]
      set b [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$a <= $b} {
        lappend result [list $a $b]
      }
    }
  }
  return $result
}

proc nearest_start {ranges target} {
  global site_width core
  set origin [$core xMin]
  set best ""
  foreach range $ranges {
    lassign $range a b
    set x [expr {min($b, max($a, $target))}]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
    if {$x > $b} {
      set x [expr {$x - $site_width}]
    }
    if {$x < $a} {
      continue
    }
    if {$best eq "" || abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  return $best
}

proc find_place {rows lines tx ty} {
  global row_ys row_height
  set count [llength $lines]
  set width [tcl::mathfunc::max {*}[lmap line $lines {lindex $line 0}]]
  set candidates {}
  for {set index 0} {$index + $count <= [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    set top [lindex $row_ys [expr {$index + $count - 1}]]
    if {$top - $y != ($count - 1) * $row_height} {
      continue
    }
    lappend candidates [list [expr {abs($y + $count * $row_height / 2 - $ty)}] $index]
  }
  set best ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate dy index
    if {$best ne "" && $dy >= [lindex $best 0]} {
      break
    }
    set ranges {{-1000000000 1000000000}}
    for {set line 0} {$line < $count} {incr line} {
      set y [lindex $row_ys [expr {$index + $line}]]
      set ranges [intersect $ranges [feasible [dict get $rows $y] [lindex $lines $line 0]]]
    }
    set x [nearest_start $ranges [expr {$tx - $width / 2}]]
    if {$x eq ""} {
      continue
    }
    set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $x]
    }
  }
  return $best
}

# Places the cells and returns the instances with the group's centre.
proc place_group {prefix roles tx ty mouth} {
  global block db free open row_ys row_orient
  set masters [lmap role $roles {$db findMaster [lindex $role 1]}]
  set lines [line_split $masters]
  set place [find_place [expr {$mouth ? $open : $free}] $lines $tx $ty]
  if {$place eq ""} {
    error "no room for $prefix near ([um $tx], [um $ty]) um"
  }
  lassign $place cost index x0
  set insts {}
  set role_index 0
  set x1 $x0
  set x2 $x0
  set line_index 0
  foreach line $lines {
    set y [lindex $row_ys [expr {$index + $line_index}]]
    set x $x0
    foreach master [lindex $line 1] {
      set name $prefix[lindex $roles $role_index 0]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      incr x [$master getWidth]
      incr role_index
    }
    dict set free $y [cut_interval [dict get $free $y] $x0 $x]
    dict set open $y [cut_interval [dict get $open $y] $x0 $x]
    set x2 [expr {max($x2, $x)}]
    incr line_index
  }
  set y1 [lindex $row_ys $index]
  set y2 [expr {$y1 + [llength $lines] * $::row_height}]
  return [list $insts [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# ------------------------------------------------------------------------------
#  Group contents
# ------------------------------------------------------------------------------
# Roles are {name master tie}. Ties follow the gates, one for each
# spare_tie_fanout inputs of a kind.
proc input_pins {master_name} {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc tie_pins {master_name tie} {
  switch $tie {
    low  { return [list [input_pins $master_name] {}] }
    gate { return [list {GATE} {}] }
    flop { return [list {D} {RESET_B}] }
  }
  error "unknown tie $tie"
}

proc group_roles {set} {
  global spare_tie_fanout spare_tie_low spare_tie_high
  set roles {}
  set lows 0
  set highs 0
  foreach {role master count tie} $set {
    for {set index 0} {$index < $count} {incr index} {
      lappend roles [list ${role}_$index $master $tie]
      lassign [tie_pins $master $tie] low high
      incr lows [llength $low]
      incr highs [llength $high]
    }
  }
  for {set index 0} {$index < ($lows + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
    lappend roles [list tie_low_$index $spare_tie_low tie]
  }
  for {set index 0} {$index < ($highs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
    lappend roles [list tie_high_$index $spare_tie_high tie]
  }
  return $roles
}

set gate_roles    [group_roles $spare_gate_set]
set cluster_roles [group_roles $spare_cluster_set]

# Groups are planned to a reach short of the checked one by the margin for
# legalization and by half the group's width and height, since the check
# measures to each spare cell.
proc planned_reach {roles reach} {
  global db spare_reach_margin row_height
  set lines [line_split [lmap role $roles {$db findMaster [lindex $role 1]}]]
  set width [tcl::mathfunc::max {*}[lmap line $lines {lindex $line 0}]]
  set extent [expr {([um $width] + [llength $lines] * [um $row_height]) / 2}]
  return [expr {$reach - $spare_reach_margin - $extent}]
}
set gate_plan    [planned_reach $gate_roles $spare_gate_reach]
set cluster_plan [planned_reach $cluster_roles $spare_cluster_reach]

# ------------------------------------------------------------------------------
#  Connections
# ------------------------------------------------------------------------------
# Inputs go to the group's ties in order, eight to a tie. The clock gate and
# the flops take clk ahead of the tree and the scan enable, and scan
# stitching takes the flops into the clk chains.
set clock_net  [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
unset_dont_touch [get_nets $scan_enable_port]

proc connect_group {prefix insts} {
  global block spare_tie_fanout clock_net enable_net
  set ties [dict create low {} high {}]
  set loads [dict create low {} high {}]
  set gate ""
  set flops {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    set role [string range [$inst getName] [string length $prefix] end]
    if {[string match tie_low_* $role]} {
      dict lappend ties low $inst
      continue
    }
    if {[string match tie_high_* $role]} {
      dict lappend ties high $inst
      continue
    }
    if {[string match clock_gate_* $role]} {
      set gate $inst
    } elseif {[string match flop_* $role]} {
      lappend flops $inst
    }
  }
  foreach inst $insts {
    set role [string range [$inst getName] [string length $prefix] end]
    if {[string match tie_* $role]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {$inst eq $gate} {
      set tie gate
    } elseif {$inst in $flops} {
      set tie flop
    } else {
      set tie low
    }
    lassign [tie_pins $master $tie] low high
    foreach pin $low {
      dict lappend loads low [$inst findITerm $pin]
    }
    foreach pin $high {
      dict lappend loads high [$inst findITerm $pin]
    }
  }
  foreach kind {low high} {
    set index 0
    foreach tie [dict get $ties $kind] {
      set net [odb::dbNet_create $block ${prefix}${kind}_$index]
      [$tie findITerm [expr {$kind eq "low" ? "L_LO" : "L_HI"}]] connect $net
      set first [expr {$index * $spare_tie_fanout}]
      foreach iterm [lrange [dict get $loads $kind] $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr index
    }
  }
  # Timing sees no clock through a gate whose enable is tied low, which left
  # the flops behind it unclocked (check_setup) and the chain links after them
  # unconstrained. The flops take clk directly, and the gate's output stays
  # open for a fix that adds a register group.
  if {$gate ne ""} {
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect $enable_net
    foreach flop $flops {
      [$flop findITerm CLK] connect $clock_net
      [$flop findITerm SCE] connect $enable_net
    }
  }
}

# ------------------------------------------------------------------------------
#  Grid by logic count
# ------------------------------------------------------------------------------
# Reach is a Manhattan distance, so the grid is square in u = x + y and
# v = x - y, where a tile is a diamond about its centre. Tiles overlap by
# spare_overlap, since legalized groups stand off the exact points. Only tiles
# that hold logic get a group, at the tile's centre. The cluster grid has
# twice the step and shares every other point of the gate grid.
proc grid_targets {step offset} {
  global logic core spare_tile_share
  set x0 [$core xMin]
  set y0 [$core yMin]
  set height [$core dy]
  set counts [dict create]
  foreach point $logic {
    lassign $point x y
    set u [expr {$x - $x0 + $y - $y0 + $offset}]
    set v [expr {$x - $x0 - $y + $y0 + $height + $offset}]
    dict incr counts [list [expr {$u / $step}] [expr {$v / $step}]]
  }
  set mean [expr {double([llength $logic]) / [dict size $counts]}]
  set targets {}
  foreach key [lsort -dictionary [dict keys $counts]] {
    if {[dict get $counts $key] < $spare_tile_share * $mean} {
      continue
    }
    lassign $key i j
    set u [expr {($i + 0.5) * $step - $offset}]
    set v [expr {($j + 0.5) * $step - $offset - $height}]
    lappend targets [list [expr {round($x0 + ($u + $v) / 2.0)}] [expr {round($y0 + ($u - $v) / 2.0)}]]
  }
  return $targets
}

# Cells and row points farther than the planned reach from every group, by a
# bucket index of the group centres.
proc uncovered {centres reach} {
  global demand
  set step [dbu $reach]
  set buckets [dict create]
  foreach centre $centres {
    lassign $centre x y
    dict lappend buckets [list [expr {$x / $step}] [expr {$y / $step}]] $centre
  }
  set left {}
  foreach point $demand {
    lassign $point x y
    set bx [expr {$x / $step}]
    set by [expr {$y / $step}]
    set near 0
    for {set i -1} {$i <= 1 && !$near} {incr i} {
      for {set j -1} {$j <= 1 && !$near} {incr j} {
        set key [list [expr {$bx + $i}] [expr {$by + $j}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach centre [dict get $buckets $key] {
          if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $step} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} {
      lappend left $point
    }
  }
  return $left
}

# Mean distance from each cell to the nearest group within the reach.
proc mean_distance {centres reach} {
  global logic
  set step [dbu $reach]
  set buckets [dict create]
  foreach centre $centres {
    lassign $centre x y
    dict lappend buckets [list [expr {$x / $step}] [expr {$y / $step}]] $centre
  }
  set sum 0.0
  set count 0
  foreach point $logic {
    lassign $point x y
    set best ""
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [list [expr {$x / $step + $i}] [expr {$y / $step + $j}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach centre [dict get $buckets $key] {
          set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
          }
        }
      }
    }
    if {$best ne "" && $best <= $step} {
      set sum [expr {$sum + $best}]
      incr count
    }
  }
  return [expr {[um $sum] / max(1, $count)}]
}

# Groups are added until every cell is within the planned reach. The cell
# left with the lowest x + y is taken first, and the group goes on the cell
# near it that takes in the most of the cells left.
proc cover {centres reach add} {
  set step [dbu $reach]
  set added 0
  set left [uncovered $centres $reach]
  while {$left ne ""} {
    set left [lsort -integer -command {apply {{a b} {
      expr {([lindex $a 0] + [lindex $a 1]) - ([lindex $b 0] + [lindex $b 1])}}}} $left]
    lassign [lindex $left 0] fx fy
    set near {}
    set around {}
    foreach point $left {
      set distance [expr {abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy)}]
      if {$distance <= $step} {
        lappend near $point
      }
      if {$distance <= 2 * $step} {
        lappend around $point
      }
    }
    set best ""
    foreach candidate $near {
      lassign $candidate cx cy
      set count 0
      foreach point $around {
        if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $step} {
          incr count
        }
      }
      if {$best eq "" || $count > [lindex $best 0]} {
        set best [list $count $cx $cy]
      }
    }
    set centre [{*}$add [lindex $best 1] [lindex $best 2] [in_mouth [lindex $best 1] [lindex $best 2]]]
    lappend centres $centre
    incr added
    set kept {}
    foreach point [lrange $left 1 end] {
      if {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]) > $step} {
        lappend kept $point
      }
    }
    set left $kept
  }
  return [list $centres $added]
}

# ------------------------------------------------------------------------------
#  Gate groups
# ------------------------------------------------------------------------------
set gate_index 0
set gate_centres {}
set mouth_groups 0
proc add_gate_group {x y {mouth 0}} {
  global gate_index gate_roles spare_prefix mouth_groups
  set prefix [format "%sg%03d_" $spare_prefix $gate_index]
  lassign [place_group $prefix $gate_roles $x $y $mouth] insts cx cy
  incr mouth_groups $mouth
  connect_group $prefix $insts
  incr gate_index
  return [list $cx $cy]
}

set gate_step [expr {round(2 * [dbu $gate_plan] * $spare_overlap)}]
foreach target [grid_targets $gate_step 0] {
  lappend gate_centres [add_gate_group {*}[lrange $target 0 1]]
}
set gate_grid [llength $gate_centres]
set gate_left [llength [uncovered $gate_centres $gate_plan]]
lassign [cover $gate_centres $gate_plan add_gate_group] gate_centres gate_added

# ------------------------------------------------------------------------------
#  Full clusters
# ------------------------------------------------------------------------------
# A cluster goes beside the gate group nearest its target. One that must
# stand in a channel mouth, far from any gate group, gets a gate group of its
# own beside it.
set cluster_index 0
set cluster_centres {}
proc add_cluster {x y {mouth 0}} {
  global cluster_index cluster_roles spare_prefix gate_centres mouth_groups spare_cluster_beside
  set best ""
  foreach centre $gate_centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$centre]
    }
  }
  set alone [expr {$mouth && [lindex $best 0] > [dbu $spare_cluster_beside]}]
  if {$alone} {
    set best [list 0 $x $y]
  }
  set prefix [format "%sc%02d_" $spare_prefix $cluster_index]
  lassign [place_group $prefix $cluster_roles [lindex $best 1] [lindex $best 2] $mouth] insts cx cy
  incr mouth_groups $mouth
  connect_group $prefix $insts
  incr cluster_index
  if {$alone} {
    lappend gate_centres [add_gate_group $cx $cy 1]
  }
  return [list $cx $cy]
}

foreach target [grid_targets [expr {2 * $gate_step}] [expr {$gate_step / 2}]] {
  lappend cluster_centres [add_cluster {*}[lrange $target 0 1]]
}
set cluster_grid [llength $cluster_centres]
set cluster_left [llength [uncovered $cluster_centres $cluster_plan]]
lassign [cover $cluster_centres $cluster_plan add_cluster] \
  cluster_centres cluster_added

set_dont_touch [get_nets $scan_enable_port]
global_connect

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    set master [$inst getMaster]
    incr spare_cells
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

estimate_parasitics -placement
set report [open $result_dir/spare.rpt w]
puts $report [format "%-36s %10.1f um" "planned reach of gate groups" $gate_plan]
puts $report [format "%-36s %10.1f um" "planned reach of full clusters" $cluster_plan]
puts $report [format "%-36s %10d" "gate groups on the grid" $gate_grid]
puts $report [format "%-36s %10d" "points beyond reach after the grid" $gate_left]
puts $report [format "%-36s %10d" "gate groups for coverage" $gate_added]
puts $report [format "%-36s %10d" "full clusters on the grid" $cluster_grid]
puts $report [format "%-36s %10d" "points beyond reach after the grid" $cluster_left]
puts $report [format "%-36s %10d" "full clusters for coverage" $cluster_added]
puts $report [format "%-36s %10.1f um" "mean distance to a gate group" [mean_distance $gate_centres $spare_gate_reach]]
puts $report [format "%-36s %10.1f um" "mean distance to a full cluster" [mean_distance $cluster_centres $spare_cluster_reach]]
puts $report [format "%-36s %10d" "points beyond reach at the end" \
  [expr {[llength [uncovered $gate_centres $gate_plan]] + [llength [uncovered $cluster_centres $cluster_plan]]}]]
puts $report [format "%-36s %10d" "groups in channel mouths" $mouth_groups]
puts $report [format "%-36s %10d" "cells per gate group" [llength $gate_roles]]
puts $report [format "%-36s %10d" "cells per full cluster" [llength $cluster_roles]]
puts $report [format "%-36s %10d" "spare cells" $spare_cells]
puts $report [format "%-36s %10.1f um2" "spare cell area" $spare_area]
puts $report [format "%-36s %10.1f um2" "logic cell area" $logic_area]
puts $report [format "%-36s %10.2f %%" "spare share of cell area" [expr {100 * $spare_area / ($spare_area + $logic_area)}]]
puts $report [format "%-36s %10.1f um2" "free row area before spares" $free_area]
puts $report [format "%-36s %10.2f %%" "row use without spares" [expr {100 * $logic_area / $free_area}]]
puts $report [format "%-36s %10.2f %%" "row use with spares" [expr {100 * ($logic_area + $spare_area) / $free_area}]]
puts $report [format "%-36s %10.3f ns" "worst setup slack" [sta::worst_slack -max]]
puts $report [format "%-36s %10.3f ns" "total negative slack" [sta::total_negative_slack -max]]
close $report
puts [exec cat $result_dir/spare.rpt]

save_stage spare
