# ==============================================================================
#  scan_stitch.tcl             scan chains by location and the enable tree
# ==============================================================================

source flow/common.tcl
open_stage spare

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
#  Clock domains
# ------------------------------------------------------------------------------
foreach flop [scan_flops] {
  set root [clock_domain $flop]
  if {![dict exists $scan_chains $root]} {
    error "[$flop getName] is clocked from '$root', which has no scan chains"
  }
  lappend members($root) $flop
}

# ------------------------------------------------------------------------------
#  Chain order
# ------------------------------------------------------------------------------
# Each domain's flops are cut into columns of equal count. A chain climbs the
# west half of its column and comes down the east half, so both of its ends
# lie near the scan pins on the south edge.
proc sort_by {flops axis order} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend keyed [list [expr {$axis eq "x" ? $x : $y}] $flop]
  }
  set sorted {}
  foreach item [lsort -real -$order -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc chain_order {flops} {
  set by_x [sort_by $flops x increasing]
  set half [expr {[llength $by_x] / 2}]
  set up   [sort_by [lrange $by_x 0 [expr {$half - 1}]] y increasing]
  set down [sort_by [lrange $by_x $half end] y decreasing]
  set order [concat $up $down]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[may_end_chain [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "no flop may end a chain"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

set chains {}
foreach {root count} $scan_chains {
  if {![info exists members($root)]} {
    error "no flops in domain $root"
  }
  set by_x [sort_by $members($root) x increasing]
  set total [llength $by_x]
  for {set column 0} {$column < $count} {incr column} {
    set first [expr {$column * $total / $count}]
    set last  [expr {($column + 1) * $total / $count - 1}]
    lappend chains [list $root [chain_order [lrange $by_x $first $last]]]
  }
}

# ------------------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------------------
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$iterm getBlock] $name]
    $iterm connect $net
  }
  return $net
}

set out_buffer [$db findMaster $scan_buffer]
set index 0
foreach chain $chains {
  lassign $chain root order
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in or scan_out port for chain $index"
  }

  set net [$scan_in getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $net
    set net [output_net [$flop findITerm Q] "scan_chain_${index}_[incr link]"]
  }

  # The RTL drives every scan output with a constant. A tie cell of its own
  # goes; a constant net that also serves other pins keeps them, and the port
  # moves to a net of its own.
  set out_net [$scan_out getNet]
  set serves_others [expr {[llength [$out_net getBTerms]] > 1}]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      set serves_others 1
    }
  }
  if {$serves_others} {
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    $scan_out connect $out_net
  } else {
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  lassign [centre [lindex $order end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  lappend chain_report [list $index $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}

# ------------------------------------------------------------------------------
#  Scan enable tree
# ------------------------------------------------------------------------------
# The Liberty fanout limit is 8, so the enable is fanned out by a tree of
# buffers, each at the centre of a compact group of its loads.
proc split_groups {sinks fanout} {
  set count [llength $sinks]
  if {$count <= $fanout} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [centre [$sink getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [centre [$sink getInst]] $axis] $sink]
  }
  set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set split [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$split - 1}]] $fanout] \
                 [split_groups [lrange $sorted $split end] $fanout]]
}

# Buffers that a repair put on the enable are taken out first, and the tree
# is built anew over all of its loads.
proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getSourceType] eq "TIMING"
        && [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      lappend loads {*}[enable_loads $out]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set enable_net [$block findNet $scan_enable_port]
unset_dont_touch [get_nets $scan_enable_port]
set sinks [enable_loads $enable_net]
set enable_loads_count [llength $sinks]
set enable_buffer [$db findMaster $scan_buffer]
set level 0
set tree_buffers 0
while {[llength $sinks] > $scan_fanout} {
  set inputs {}
  set group_index 0
  foreach group [split_groups $sinks $scan_fanout] {
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block $enable_buffer $name]
    set net [odb::dbNet_create $block ${name}_out]
    set x 0
    set y 0
    foreach sink $group {
      if {[$sink getNet] ne "NULL"} {
        $sink disconnect
      }
      $sink connect $net
      lassign [centre [$sink getInst]] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr group_index
    incr tree_buffers
  }
  set sinks $inputs
  incr level
}
foreach sink $sinks {
  if {[$sink getNet] ne $enable_net} {
    if {[$sink getNet] ne "NULL"} {
      $sink disconnect
    }
    $sink connect $enable_net
  }
}

global_connect

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set report [open $result_dir/scan_stitch.rpt w]
puts $report [format "%-6s %-8s %6s  %-40s %s" chain domain flops first last]
foreach row $chain_report {
  puts $report [format "%-6s %-8s %6d  %-40s %s" {*}$row]
}
puts $report ""
puts $report [format "%-28s %6d" "scan enable loads" $enable_loads_count]
puts $report [format "%-28s %6d" "scan enable tree buffers" $tree_buffers]
puts $report [format "%-28s %6d" "scan enable tree levels" $level]
close $report
puts [exec cat $result_dir/scan_stitch.rpt]

save_stage scan_stitch
write_verilog $result_dir/scan_stitch.v
