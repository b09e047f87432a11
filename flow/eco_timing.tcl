# ==============================================================================
#  eco_timing.tcl               extracted timing and repair of the ECO
# ==============================================================================

source flow/common.tcl
source flow/corners.tcl
source flow/eco_common.tcl
if {![info exists eco_mode]} {
  set eco_mode func
}
set stage [dict get {func eco_timing shift eco_shift} $eco_mode]
open_stage_corners [dict get {func eco_route shift eco_timing} $eco_mode]
if {$eco_mode eq "shift"} {
  set sdc_file $shift_sdc_file
}
read_clocked_constraints
source [setting ECO_PATCH_TCL $result_dir/patch.tcl]

set block [ord::get_db_block]
set report [open $result_dir/$stage.rpt w]

proc slack_table {report title} {
  global eco_mode
  puts $report "$eco_mode mode, $title:"
  report_corner_slacks $report
  puts $report ""
}

proc worst_slacks {} {
  global corner_table
  set worst {}
  foreach corner [dict keys $corner_table] {
    set scene [sta::find_scene $corner]
    lappend worst [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min]
  }
  return $worst
}

# ------------------------------------------------------------------------------
#  Timing before repair
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules -for_timing
slack_table $report "extracted, before repair"

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------
# Every start cell is locked and marked untouchable for the repair, and freed
# again afterwards. The cells of the patch keep the sizes that synthesis gave
# them for its own placement, so the repair may size them as well as buffer.
set patch_cells [dict create]
set patch_lists [list $result_dir/eco_new_cells.txt]
if {$eco_mode eq "shift"} {
  lappend patch_lists $result_dir/eco_timing_cells.txt
}
foreach path $patch_lists {
  foreach name [eco_read_list $path] {
    dict set patch_cells $name 1
  }
}
set masters [dict create]
set marked {}
set patch_insts {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[dict exists $patch_cells [$inst getName]]} {
    lappend patch_insts $inst
  } elseif {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend marked $inst
  }
}
set places [eco_lock $patch_insts]

set setup_missed 0
set hold_missed 0
foreach {setup hold} [worst_slacks] {
  if {$setup < $eco_setup_margin * 1e-9} {
    set setup_missed 1
  }
  if {$hold < $eco_hold_margin * 1e-9} {
    set hold_missed 1
  }
}
if {$setup_missed} {
  repair_timing -setup -skip_cell_moves -setup_margin $eco_setup_margin
}

# New loads on start nets can break the fanout limit. Buffers mend that after
# the setup repair, since mended first they left that repair no room.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
if {$hold_missed} {
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves \
    -max_buffer_percent $hold_buffer_percent
}

foreach inst $marked {
  $inst setDoNotTouch 0
}
set moved [eco_unlock $places]
set new_cells {}
set resized {}
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend new_cells $inst
  } elseif {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  } elseif {[dict exists $patch_cells $name]} {
    lappend resized $inst
  } else {
    lappend faults "$name resized to [[$inst getMaster] getName]"
  }
}
if {$moved > 0} {
  lappend faults "$moved start cells moved"
}
foreach fault $faults {
  eco_log $report "fault: $fault"
}
if {$faults ne ""} {
  close $report
  error "the repair changed start cells"
}
foreach inst $new_cells {
  eco_log $report "repair added [$inst getName] ([[$inst getMaster] getName])"
}
foreach inst $resized {
  eco_log $report "repair resized [$inst getName] from [dict get $masters [$inst getName]]\
    to [[$inst getMaster] getName]"
}

# ------------------------------------------------------------------------------
#  Repair buffers placed and routed
# ------------------------------------------------------------------------------
set fill_removed {}
set markers 0
set eco_overflow 0
set eco_overflow_free 1
set changed {}
# A resized patch cell no longer fits its old sites, so it is placed again
# with the new buffers.
set placed_cells [concat $new_cells $resized]
if {$placed_cells ne ""} {
  foreach inst $placed_cells {
    set eco_aim($inst) [centre $inst]
    $inst setPlacementStatus NONE
  }
  set places [eco_lock $placed_cells]
  set fill_removed [eco_place_cells $placed_cells $report]
  detailed_placement -max_displacement $max_displacement
  check_placement
  if {[eco_unlock $places] > 0} {
    error "start cells moved in legalization"
  }
  global_connect

  set nets {}
  foreach inst $placed_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  set before [eco_wire_shapes]
  eco_route_setup
  set markers [eco_route_nets [eco_signal_nets [concat $nets [eco_unrouted]]] $result_dir/${stage}_drc.rpt]
  set changed [eco_changed_wires $before]
  if {[eco_unrouted] ne "" || $markers > 0 || !$eco_overflow_free} {
    error "the repair buffers left [llength [eco_unrouted]] nets open, $markers violations\
      and overflow [eco_overflow]"
  }
  extract_parasitics -ext_model_file $extraction_rules -for_timing
}
eco_write_list $result_dir/${stage}_fill_removed.txt $fill_removed
eco_write_list $result_dir/${stage}_cells.txt [lmap inst $new_cells {$inst getName}]
slack_table $report "extracted, after repair"

# ------------------------------------------------------------------------------
#  New registers against their branch
# ------------------------------------------------------------------------------
# The latency of each new flop's clock pin at each corner, against the mean of
# the registers whose clock branch the patch gives for it (for a flop behind
# a new gate, the gate's).
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

if {$eco_mode eq "func"} {
  set like_of [dict create]
  foreach entry $eco_gates {
    dict set like_of [lindex $entry 0] [lindex $entry 4]
  }
  puts $report [format "%-44s %-6s %9s %9s %9s" "new register" corner latency branch difference]
  foreach entry $eco_registers {
    lassign $entry name master pins source like
    if {[dict exists $like_of $source]} {
      set like [dict get $like_of $source]
    }
    foreach corner [dict keys $corner_table] {
      set latency [clock_pin_arrival [get_pins "[eco_escaped $name]/CLK"] $corner]
      set sum 0.0
      foreach register $like {
        set sum [expr {$sum + [clock_pin_arrival [get_pins "[eco_escaped $register]/CLK"] $corner]}]
      }
      set branch [expr {$like eq "" ? $latency : $sum / [llength $like]}]
      puts $report [format "%-44s %-6s %9.3f %9.3f %9.3f" [eco_plain $name] $corner $latency $branch \
        [expr {$latency - $branch}]]
    }
  }
  puts $report ""
  set least [report_sram_leads $result_dir/${stage}_clock.rpt]
  dict for {corner lead} $least {
    slack_line $report "least SRAM lead, $corner" $lead
  }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/${stage}_limits.rpt
set limit_faults [regexp -all {VIOLATED} [exec cat $result_dir/${stage}_limits.rpt]]
set signal_nets [llength [eco_signal_nets [lmap net [$block getNets] {$net getName}]]]

puts $report ""
puts $report [format "%-36s %8d" "buffers added" [llength $new_cells]]
puts $report [format "%-36s %8d" "patch cells resized" [llength $resized]]
puts $report [format "%-36s %8d" "fill cells removed" [llength $fill_removed]]
puts $report [format "%-36s %8d" "start cells moved or resized" 0]
puts $report [format "%-36s %8d" "nets whose wires changed" [llength $changed]]
puts $report [format "%-36s %8.3f %%" "share of the signal nets" [expr {100.0 * [llength $changed] / $signal_nets}]]
eco_overflow_line $report
puts $report [format "%-36s %8d" "router violations" $markers]
puts $report [format "%-36s %8d" "slew, load and fanout violations" $limit_faults]
close $report
puts [exec cat $result_dir/$stage.rpt]

save_stage $stage
