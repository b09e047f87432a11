# ==============================================================================
#  eco_common.tcl              names, chains, sites and routes of the ECO
# ==============================================================================

set eco_start_db    [setting ECO_START build/eco/start/final.odb]
set eco_buffer_rule {^sg13g2_buf_[0-9]+$}
set eco_invert_rule {^sg13g2_inv_[0-9]+$}
set eco_fill_rule   {^sg13g2_fill_[0-9]+$}
set eco_fanout      8
set eco_gate_buffer sg13g2_buf_8

# Hold is repaired at ends under this slack on extracted wires. Sign-off
# extracts the fast corner with 12 % less capacitance, so new ends keep a
# little in hand.
set eco_hold_margin 0.05

# Setup is repaired to this slack. Sign-off read a patch path 0.13 ns worse
# than the flow's extraction after the repair buffers were routed.
set eco_setup_margin 0.2

# ------------------------------------------------------------------------------
#  Names
# ------------------------------------------------------------------------------
# Netlists write a register as an escaped name, which the database keeps with
# its brackets escaped, while bus bits of ports keep plain brackets. A name
# is looked up in both forms, and new names take the escaped one.
proc eco_plain {name} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] [string trimleft [string trimright $name " "] "\\"]]
}

proc eco_escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] [eco_plain $name]]
}

proc eco_inst {name} {
  set block [ord::get_db_block]
  foreach form [list [eco_plain $name] [eco_escaped $name]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc eco_net {name} {
  set block [ord::get_db_block]
  foreach form [list [eco_plain $name] [eco_escaped $name]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------
# Every net whose pins change is noted, so that the route step knows which
# wires to take up.
proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_connect {iterm net} {
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_write_list {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

proc eco_read_list {path} {
  if {![file exists $path]} {
    error "missing list $path"
  }
  set file [open $path]
  set items [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $items ""]
}

proc eco_log {report text} {
  puts $report $text
  puts "eco: $text"
}

# ------------------------------------------------------------------------------
#  Pins and places
# ------------------------------------------------------------------------------
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_has_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return [expr {[driver_of $net] ne "NULL"}]
}

proc eco_bterm_point {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

proc eco_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Where a pin lies: the centre of its cell, or the aim of a new cell that is
# not yet placed.
proc eco_point {iterm} {
  global eco_aim
  set inst [$iterm getInst]
  if {[info exists eco_aim($inst)]} {
    return $eco_aim($inst)
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return ""
  }
  return [centre $inst]
}

# Least distance from a point to a pin of a net
proc eco_net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set at [eco_point $iterm]
    if {$at ne ""} {
      set distance [eco_distance $at $point]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
  }
  return $best
}

# The cone of a cell is the driver of each of its inputs and the loads of
# each of its outputs. Clock, scan and supply pins are left out, since their
# nets span the block. Nets of more than eight loads are left out too when
# the cell has others, because the repair buffers them, and their drivers
# would otherwise draw a whole multiplexer bank away from its registers.
set eco_wide_net 9

proc eco_cone_points {inst {narrow 1} {clocks 0}} {
  global eco_wide_net
  set points {}
  set skipped [expr {$clocks ? {POWER GROUND} : {POWER GROUND CLOCK}}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in $skipped
        || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
      continue
    }
    if {$narrow && [llength [$net getITerms]] + [llength [$net getBTerms]] > $eco_wide_net} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set others [list [driver_of $net]]
      foreach bterm [$net getBTerms] {
        lappend points [eco_bterm_point $bterm]
      }
    } else {
      set others [eco_loads $net]
      foreach bterm [$net getBTerms] {
        lappend points [eco_bterm_point $bterm]
      }
    }
    foreach other $others {
      if {$other ne "NULL" && [$other getInst] ne $inst} {
        lappend points {*}[lrepeat [eco_pull $other] [eco_point $other]]
      }
    }
  }
  return [lsearch -all -inline -not -exact $points ""]
}

# A data or enable pin of a placed register or clock gate pulls its driver
# four times as hard as other pins, so that the last gate of a cone stands
# by its endpoint and a long wire, if any, falls inside the cone, where the
# repair can buffer it.
proc eco_pull {iterm} {
  global eco_aim
  set inst [$iterm getInst]
  if {[info exists eco_aim($inst)] || ![$iterm isInputSignal]} {
    return 1
  }
  if {[[$inst getMaster] isSequential] || [regexp {slgcp} [[$inst getMaster] getName]]} {
    return 4
  }
  return 1
}

# New cells that touch only other new cells take their aim from those, so
# the aims are found in rounds.
proc eco_aim_cells {insts} {
  global eco_aim
  for {set round 0} {$round < 8} {incr round} {
    set next {}
    foreach inst $insts {
      set points [eco_cone_points $inst]
      if {$points eq ""} {
        set points [eco_cone_points $inst 0]
      }
      # A clock buffer of a new gate has clock nets alone.
      if {$points eq ""} {
        set points [eco_cone_points $inst 0 1]
      }
      if {$points eq ""} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      lappend next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    foreach {inst point} $next {
      set eco_aim($inst) $point
    }
  }
  foreach inst $insts {
    if {![info exists eco_aim($inst)]} {
      error "[$inst getName] connects to nothing placed"
    }
  }
}

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
proc eco_buffer {inst} {
  global eco_buffer_rule eco_invert_rule
  set master [[$inst getMaster] getName]
  return [expr {[regexp $eco_buffer_rule $master] || [regexp $eco_invert_rule $master]}]
}

proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Chain pins reached from a net through buffers: scan data inputs of flops
# and scan outputs.
proc eco_chain_sinks {net} {
  global scan_flop_pattern
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend sinks $iterm
        }
      } elseif {[eco_buffer $inst] && [eco_output $inst] ne "NULL"} {
        lappend nets [[eco_output $inst] getNet]
      }
    }
  }
  return $sinks
}

# Each chain from its scan input to its scan output, as a list of flops.
proc eco_trace_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set count 0
  foreach {root chains} $scan_chains {
    incr count $chains
  }
  set traced {}
  for {set index 0} {$index < $count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL"} {
      error "no port scan_in\[$index\]"
    }
    set flops {}
    set net [$scan_in getNet]
    while 1 {
      set sinks [eco_chain_sinks $net]
      if {[llength $sinks] != 1} {
        error "chain $index: [llength $sinks] scan sinks after [llength $flops] flops"
      }
      set sink [lindex $sinks 0]
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] ne "scan_out\[$index\]"} {
          error "chain $index ends on [$sink getName]"
        }
        break
      }
      set flop [$sink getInst]
      lappend flops $flop
      if {[llength $flops] > 100000} {
        error "chain $index does not end"
      }
      set net [[eco_pin $flop Q] getNet]
    }
    lappend traced [list $index [clock_domain [lindex $flops 0]] $flops]
  }
  return $traced
}

proc eco_chain_report {chains path} {
  set report [open $path w]
  puts $report [format "%-6s %-8s %6s  %-40s %s" chain domain flops first last]
  foreach chain $chains {
    lassign $chain index root flops
    puts $report [format "%-6s %-8s %6d  %-40s %s" $index $root [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  close $report
}

# ------------------------------------------------------------------------------
#  Free sites
# ------------------------------------------------------------------------------
# The routed block has fill in every gap of its rows. A new cell takes the
# free stretch of a row nearest its aim, and only the fill cells under it
# are removed. Macros, their halos, the channel blockages and the SRAM
# output regions count as taken, since the legalizer keeps other cells out
# of a region even where it has no members left.
proc eco_row_stretches {movable} {
  global eco_fill_rule eco_rows eco_taken
  set block [ord::get_db_block]
  array unset eco_rows
  array unset eco_taken
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set eco_rows($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] \
                           [$row getOrient] [$row getName]]
    set eco_taken($index) {}
    incr index
  }
  set rows_at [dict create]
  foreach index [array names eco_rows] {
    dict lappend rows_at [lindex $eco_rows($index) 1] $index
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {$inst in $movable || [regexp $eco_fill_rule [[$inst getMaster] getName]]
        || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set row_ys [lsort -integer [dict keys $rows_at]]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set ys [expr {[dict exists $rows_at $y1] && $y2 - $y1 <= 4000 ? [list $y1] : $row_ys}]
    foreach y $ys {
      if {$y >= $y2} {
        break
      }
      foreach index [dict get $rows_at $y] {
        lassign $eco_rows($index) row_x1 row_y1 row_x2 row_y2
        if {$row_y2 > $y1 && $row_x2 > $x1 && $row_x1 < $x2} {
          lappend eco_taken($index) [list $x1 $x2]
        }
      }
    }
  }
  foreach index [array names eco_rows] {
    set eco_taken($index) [lsort -integer -index 0 $eco_taken($index)]
  }
}

# Free stretches of a row between the taken spans
proc eco_free {index} {
  global eco_rows eco_taken
  lassign $eco_rows($index) x1 y1 x2 y2
  set free {}
  set at $x1
  foreach span $eco_taken($index) {
    lassign $span from to
    if {$from > $at} {
      lappend free [list $at [expr {min($from, $x2)}]]
    }
    set at [expr {max($at, $to)}]
  }
  if {$at < $x2} {
    lappend free [list $at $x2]
  }
  return $free
}

# The site nearest an aim where a cell of the given width fits, as
# {cost row x}, or an empty list.
proc eco_nearest_site {width height point} {
  global eco_rows
  lassign $point aim_x aim_y
  set best {}
  foreach index [array names eco_rows] {
    lassign $eco_rows($index) x1 y1 x2 y2 site
    if {$y2 - $y1 != $height} {
      continue
    }
    set dy [expr {abs(($y1 + $y2) / 2 - $aim_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    foreach stretch [eco_free $index] {
      lassign $stretch from to
      if {$to - $from < $width} {
        continue
      }
      set x [expr {$aim_x - $width / 2}]
      set x [expr {$x1 + int(round(double($x - $x1) / $site)) * $site}]
      set low  [expr {$x1 + (($from - $x1 + $site - 1) / $site) * $site}]
      set high [expr {$x1 + (($to - $x1 - $width) / $site) * $site}]
      if {$high < $low} {
        continue
      }
      set x [expr {max($low, min($high, $x))}]
      set cost [expr {$dy + abs($x + $width / 2 - $aim_x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $x]
      }
    }
  }
  return $best
}

# Places cells at their aims, largest first, and removes the fill cells
# under them. Returns the names of the fill cells removed.
proc eco_place_cells {insts report} {
  global eco_aim eco_rows eco_taken eco_fill_rule
  set block [ord::get_db_block]
  eco_row_stretches $insts
  set sized [lmap inst $insts {list [[$inst getMaster] getWidth] $inst}]
  set placed {}
  foreach item [lsort -integer -decreasing -index 0 $sized] {
    set inst [lindex $item 1]
    set master [$inst getMaster]
    set site [eco_nearest_site [$master getWidth] [$master getHeight] $eco_aim($inst)]
    if {$site eq ""} {
      error "no free site for [$inst getName]"
    }
    lassign $site cost index x
    lassign $eco_rows($index) x1 y1 x2 y2 width orient
    $inst setOrient $orient
    $inst setLocation $x $y1
    $inst setPlacementStatus PLACED
    lappend eco_taken($index) [list $x [expr {$x + [$master getWidth]}]]
    set eco_taken($index) [lsort -integer -index 0 $eco_taken($index)]
    eco_log $report [format "placed %-44s %-16s at %9.3f %9.3f, %7.3f um from its aim" \
      [$inst getName] [$master getName] [um $x] [um $y1] [um $cost]]
    lappend placed $inst
  }

  set removed {}
  foreach inst $placed {
    foreach fill [eco_fill_under [$inst getBBox]] {
      lappend removed [$fill getName]
      eco_forget_fill $fill
      odb::dbInst_destroy $fill
    }
  }
  foreach name $removed {
    eco_log $report "fill removed: $name"
  }
  return $removed
}

# Fill cells by row and 20 um bin, so that the cells under a box are found
# without a pass over every instance.
proc eco_build_index {} {
  global eco_index eco_index_size eco_fill_rule
  array unset eco_index
  set eco_index_size 20000
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $eco_fill_rule [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend eco_index([expr {[$box xMin] / $eco_index_size}],[$box yMin]) $inst
    }
  }
}

proc eco_forget_fill {fill} {
  global eco_index eco_index_size
  set box [$fill getBBox]
  set key [expr {[$box xMin] / $eco_index_size}],[$box yMin]
  set eco_index($key) [lsearch -all -inline -not -exact $eco_index($key) $fill]
}

proc eco_fill_under {box} {
  global eco_index eco_index_size
  if {![info exists eco_index_size]} {
    eco_build_index
  }
  set found {}
  set from [expr {[$box xMin] / $eco_index_size - 1}]
  set to   [expr {([$box xMax] - 1) / $eco_index_size}]
  for {set bin $from} {$bin <= $to} {incr bin} {
    if {![info exists eco_index($bin,[$box yMin])]} {
      continue
    }
    foreach fill $eco_index($bin,[$box yMin]) {
      set other [$fill getBBox]
      if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
        lappend found $fill
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
#  Locks
# ------------------------------------------------------------------------------
# Start cells are locked around every legalization, so that only new cells
# may move, and are placed again afterwards.
proc eco_lock {insts} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $insts || [$inst getPlacementStatus] in {NONE UNPLACED FIRM COVER}} {
      continue
    }
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  return $places
}

# Restores each start cell's status and returns how many moved. Fill cells
# removed in between are passed over.
proc eco_unlock {places} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $place location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
      puts "eco: start cell $name moved from $location to [$inst getLocation]"
    }
    $inst setPlacementStatus $status
  }
  return $moved
}

# ------------------------------------------------------------------------------
#  Incremental routing
# ------------------------------------------------------------------------------
# The wires of every net whose pins changed are taken up, and the global
# router updates those nets only. The detailed router then routes what has
# no wire and leaves the rest as it stands, though it may shift neighbours.
proc eco_route_setup {} {
  global route_adjustments route_seed channel_metal2_adjustment
  set block [ord::get_db_block]
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      set_global_routing_region_adjustment \
        [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \
        -layer Metal2 -adjustment $channel_metal2_adjustment
    }
  }
  set_global_routing_random -seed $route_seed
}

proc eco_signal_nets {names} {
  set nets {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Global and detailed route of the given nets. Returns the number of
# router violations left, and leaves the overflow of the global route in
# eco_overflow.
proc eco_route_nets {nets drc_report} {
  global route_seed route_time_limit eco_overflow
  global_route -start_incremental
  set destroyed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  with_output_to_variable text {global_route -end_incremental -verbose}
  puts $text
  if {![regexp -line {^Total\s.*/\s*([0-9]+)\s*$} $text -> eco_overflow]} {
    error "the global route printed no congestion total"
  }
  set ::eco_overflow_free [expr {$eco_overflow == 0 ? 1 : [run_hook overflow_free $text]}]
  puts "eco: $destroyed wires taken up, [llength $nets] nets to route, overflow $eco_overflow"

  file delete $drc_report
  detailed_route -output_drc $drc_report -or_seed $route_seed -droute_time_limit $route_time_limit \
    -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  }
  return $markers
}

proc eco_overflow {} {
  global eco_overflow
  return $eco_overflow
}

# The overflow counts tracks over the capacity that the layer adjustments
# leave. It is accepted only where the router tells that every edge over it
# still has free tracks, and the detailed route then ends clean.
proc eco_overflow_line {report} {
  global eco_overflow eco_overflow_free
  set verdict [dict get {1 "all edges with free tracks" 0 "edges without free tracks" "" "not known"} \
    $eco_overflow_free]
  puts $report [format "%-36s %8d  (%s)" "global route overflow" $eco_overflow $verdict]
  return [expr {$eco_overflow_free eq "1"}]
}

# A short mark of each signal net's wire, to count the nets that a route
# changed, its own and the neighbours that it shifted.
proc eco_wire_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set shapes [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $shapes
}

proc eco_changed_wires {before} {
  set changed {}
  dict for {name shape} [eco_wire_shapes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $shape} {
      lappend changed $name
    }
  }
  dict for {name shape} $before {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      lappend changed $name
    }
  }
  return $changed
}

# Signal nets with pins on two or more cells or ports and no wire
proc eco_unrouted {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend found [$net getName]
    }
  }
  return $found
}
