# ==============================================================================
#  closure.tcl           last fixes on the routed database, and the final views
# ==============================================================================
# Two misses of the routed layout are mended here by edits on the routed
# database, with every other cell left where it stands and every other wire
# kept:
#   - a switching port that meets logic with no buffer between gets a port
#     buffer (the repair after the clock tree rebuffers port nets, and can
#     leave a gate on the port itself);
#   - a leaf of the hand-built fb_clk tree whose sinks lie in groups far
#     apart gets a second leaf buffer for each far group, driven from the
#     leaf's own input (or one level up where that net is at the fanout
#     limit), so that no sink hangs on a long wire from the leaf.
# New cells are placed on free sites by the legalizer with all other cells
# locked; the nets whose pins changed lose their wires and are routed again
# incrementally. Fill goes back, and the final views are written.

source flow/common.tcl
source flow/corners.tcl
open_stage_corners finish
read_clocked_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
#  Settings of this stage
# ------------------------------------------------------------------------------
set eco_port_buffer     sg13g2_buf_4
set eco_buffer_rule     {^sg13g2_buf_[0-9]+$}
# Ports whose nets are clock or scan-enable trees keep those trees.
set eco_port_skip       {clk fb_clk scan_en}
# Leaves of the hand-built fb_clk tree, by the names that the tree stage gives
set eco_leaf_rule       {^fb_clock_.*_leaf_[0-9]+$}
set eco_leaf_buffer     sg13g2_buf_8
# The Liberty fanout limit binds clock nets too. Where the leaf's input net
# is at the limit, the new buffer hangs one level further up.
set eco_fanout_limit    8
# Sinks within this distance (um, Manhattan) of a group's first sink join it
set eco_group_radius    200.0
# A group farther than this from its leaf gets a leaf buffer of its own
set eco_leaf_reach      400.0

set report [open $result_dir/closure.rpt w]
proc eco_log {text} {
  global report
  puts $report $text
  puts "eco: $text"
}

# ------------------------------------------------------------------------------
#  Helpers
# ------------------------------------------------------------------------------
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

proc is_buffer {inst} {
  global eco_buffer_rule
  return [regexp $eco_buffer_rule [[$inst getMaster] getName]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
}

proc bterm_point {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "port [$bterm getName] has no pin shape"
}

proc new_cell {master_name name point} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "a cell named $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "a net named $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# Clock tree nets are marked dont_touch; the mark is lifted for the edit
# and put back after it.
proc move_load {iterm net} {
  set from [$iterm getNet]
  touch $from
  set kept [$from isDoNotTouch]
  $from setDoNotTouch 0
  $iterm disconnect
  $from setDoNotTouch $kept
  $iterm connect $net
  touch $net
}

proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

set new_cells {}

# ------------------------------------------------------------------------------
#  Incremental route
# ------------------------------------------------------------------------------
# Fill comes out, so that the new cells find free sites. The global router
# starts its incremental mode ahead of the edits, so that it sees each of
# them, with the settings of the global route stage.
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

remove_fillers
global_route -start_incremental


# ------------------------------------------------------------------------------
#  Port buffers
# ------------------------------------------------------------------------------
# An input port whose net reaches anything but buffers gets a buffer that
# takes over all of the net's loads. An output port driven by anything but a
# buffer, or whose net has loads inside the block, gets a buffer between the
# net and the port.
set port_fixes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $eco_port_skip} {
    continue
  }
  set loads {}
  set plain 1
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {![is_buffer [$iterm getInst]]} {
        set plain 0
      }
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set direction [$bterm getIoType]
  if {$direction eq "INPUT" && !$plain && $loads ne ""} {
    set points [list [bterm_point $bterm]]
    foreach iterm $loads {
      lappend points [centre [$iterm getInst]]
    }
    set buffer [new_cell $eco_port_buffer eco_port_$name [mean_point $points]]
    set out [new_net eco_port_${name}_out]
    foreach iterm $loads {
      move_load $iterm $out
    }
    connect_pin [pin_of $buffer in] $net
    [pin_of $buffer out] connect $out
    touch $net
    eco_log "port $name: buffer [$buffer getName] ($eco_port_buffer) takes [llength $loads] loads"
    incr port_fixes
  } elseif {$direction eq "OUTPUT" && $driver ne "NULL" && (![is_buffer [$driver getInst]] || $loads ne "")} {
    set buffer [new_cell $eco_port_buffer eco_port_$name \
      [mean_point [list [bterm_point $bterm] [centre [$driver getInst]]]]]
    set inner [new_net eco_port_${name}_in]
    foreach iterm [concat [list $driver] $loads] {
      move_load $iterm $inner
    }
    [pin_of $buffer in] connect $inner
    connect_pin [pin_of $buffer out] $net
    touch $net
    eco_log "port $name: buffer [$buffer getName] ($eco_port_buffer) drives the port"
    incr port_fixes
  }
}

# ------------------------------------------------------------------------------
#  Far sink groups of fb_clk leaves
# ------------------------------------------------------------------------------
set leaf_fixes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $eco_leaf_rule $name]} {
    continue
  }
  set in_net  [[pin_of $inst in] getNet]
  set out_net [[pin_of $inst out] getNet]
  set at [centre $inst]
  # Sinks in groups, each led by its first sink
  set groups {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set point [centre [$iterm getInst]]
    set joined 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] lead members
      if {[distance $lead $point] <= $eco_group_radius * 1000} {
        lset groups $g [list $lead [concat $members [list $iterm]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $point [list $iterm]]
    }
  }
  if {[llength $groups] < 2} {
    continue
  }
  # The group nearest the leaf stays on it.
  set nearest ""
  set sorted {}
  foreach group $groups {
    lassign $group lead members
    set centre_point [mean_point [lmap iterm $members {centre [$iterm getInst]}]]
    lappend sorted [list [distance $at $centre_point] $centre_point $members]
  }
  set sorted [lsort -real -index 0 $sorted]
  set split 0
  foreach group [lrange $sorted 1 end] {
    lassign $group reach point members
    if {$reach <= $eco_leaf_reach * 1000} {
      continue
    }
    incr split
    set feed $in_net
    while {[llength [loads_of $feed]] >= $eco_fanout_limit} {
      set driver [driver_of $feed]
      if {$driver eq "NULL"} {
        error "[$feed getName] is at the fanout limit and has no driving cell"
      }
      set feed [[pin_of [$driver getInst] in] getNet]
    }
    set buffer [new_cell $eco_leaf_buffer ${name}_split_$split $point]
    set out [new_net ${name}_split_${split}_out]
    $out setSigType CLOCK
    if {[$out_net getNonDefaultRule] ne "NULL"} {
      $out setNonDefaultRule [$out_net getNonDefaultRule]
    }
    foreach iterm $members {
      move_load $iterm $out
    }
    connect_pin [pin_of $buffer in] $feed
    [pin_of $buffer out] connect $out
    $out setDoNotTouch [$out_net isDoNotTouch]
    touch $feed
    eco_log [format "leaf %s: %d sinks %.0f um away take buffer %s (%s) on net %s" $name \
      [llength $members] [expr {$reach / 1000.0}] [$buffer getName] $eco_leaf_buffer [$feed getName]]
    incr leaf_fixes
  }
}

if {$new_cells eq ""} {
  eco_log "nothing to mend"
}

# ECO_LIST_ONLY=1 lists the edits and stops before they are placed.
if {[setting ECO_LIST_ONLY 0]} {
  close $report
  exit
}

# ------------------------------------------------------------------------------
#  Placement of the new cells
# ------------------------------------------------------------------------------
# Every other cell is locked while the legalizer places the new ones.
set places [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_cells || [$inst getPlacementStatus] in {NONE UNPLACED FIRM COVER LOCKED}} {
    continue
  }
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $max_displacement
check_placement
set moved 0
dict for {name place} $places {
  set inst [$block findInst $name]
  lassign $place location orient status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  $inst setPlacementStatus $status
}
if {$moved > 0} {
  error "$moved cells other than the new ones moved"
}
foreach inst $new_cells {
  set point [centre $inst]
  eco_log [format "placed %s at (%.2f, %.2f)" [$inst getName] [um [lindex $point 0]] [um [lindex $point 1]]]
}
global_connect

# ------------------------------------------------------------------------------
#  Routing of the touched nets
# ------------------------------------------------------------------------------
# The global router follows the edits since the start of the incremental
# route. The nets whose pins changed lose their wires and are routed again.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose

set drc_report $result_dir/closure_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -or_seed $route_seed -droute_time_limit $route_time_limit \
  -verbose 1

for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set antennas [check_antennas]
  if {$antennas == 0} {
    break
  }
  eco_log "antenna round $round: $antennas nets"
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $drc_report -or_seed $route_seed -droute_time_limit $route_time_limit \
    -verbose 1
}
set antennas [check_antennas]
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}

# ------------------------------------------------------------------------------
#  Fill and final views
# ------------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The views are written before extraction, which drops the router's patches.
save_stage closure
write_def $result_dir/final.def
write_db $result_dir/final.odb
write_verilog $result_dir/final.v

# ------------------------------------------------------------------------------
#  Routed timing
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -scenes slow > $result_dir/closure_timing.rpt
report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 -scenes fast > $result_dir/closure_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $result_dir/closure_limits.rpt
foreach inst $new_cells {
  puts $report ""
  puts $report "through [$inst getName]:"
  with_output_to_variable text {
    report_checks -through [get_pins [$inst getName]/X] -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 -scenes slow
  }
  puts $report $text
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set cell_area [cell_area [$block getInsts]]
set least [report_sram_leads $result_dir/closure_clock.rpt]

puts $report ""
report_corner_slacks $report
dict for {corner lead} $least {
  slack_line $report "least SRAM lead, $corner" $lead
}
puts $report [format "%-32s %10d" "port buffers added" $port_fixes]
puts $report [format "%-32s %10d" "clock leaf buffers added" $leaf_fixes]
puts $report [format "%-32s %10d" "nets routed again" [dict size $touched]]
puts $report [format "%-32s %10d" "router violations" $markers]
puts $report [format "%-32s %10d" "antenna nets" $antennas]
puts $report [format "%-32s %10d" "nets without wire" [llength $open]]
puts $report [format "%-32s %10d" "standard cells" $cells]
puts $report [format "%-32s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-32s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-32s %10.1f um2" "core area" $core_area]
puts $report [format "%-32s %10.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-32s %10d" "hold buffers" [llength [hold_buffers]]]
puts $report [format "%-32s %10.2f %%" "hold buffer share" [hold_buffer_share]]
close $report
puts [exec cat $result_dir/closure.rpt]

if {$markers > 0 || $open ne ""} {
  error "the ECO route left $markers violations and [llength $open] nets without wire"
}
