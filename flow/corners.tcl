# ==============================================================================
#  corners.tcl                  slow and fast corners after the clock tree
# ==============================================================================

# Corners must be named before any Liberty file is read, so a stage that times
# both corners opens its database through this proc.
proc open_stage_corners {stage} {
  global result_dir corner_table kit_dir sram_dir sram_masters route_thread_count
  set path $result_dir/$stage.odb
  if {![file exists $path]} {
    error "no database of stage $stage at $path"
  }
  set_thread_count $route_thread_count
  define_corners {*}[dict keys $corner_table]
  read_db $path
  dict for {corner views} $corner_table {
    lassign $views cell_view sram_view
    read_liberty -corner $corner $kit_dir/sg13g2_stdcell_$cell_view.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_view.lib
    }
  }
}

# The place-and-route tool may bring commands of its own for a step. They
# stand in the file that LAYOUT_HOOKS names, as procs hook_NAME, and a stage
# runs without them where there is none.
proc run_hook {name args} {
  if {[info commands hook_$name] eq "" && [info exists ::env(LAYOUT_HOOKS)]
      && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
  }
  if {[info commands hook_$name] ne ""} {
    hook_$name {*}$args
  }
}

# The constraints are read once with ideal clocks for the layer set-up, then
# again with the tree built, so that port delays take the mean clock arrival
# as their reference.
proc read_clocked_constraints {} {
  global sdc_file extraction_rules
  read_constraints
  set ::clock_tree_built 1
  foreach file $sdc_file { read_sdc $file }
  set_propagated_clock [all_clocks]
  run_hook estimates $extraction_rules
}

proc slack_line {report label value} {
  puts $report [format "%-32s %10.3f ns" $label $value]
}

# Setup and hold at each corner, on the parasitics in force. The timer gives
# seconds.
proc report_corner_slacks {report} {
  global corner_table
  foreach corner [dict keys $corner_table] {
    set scene [sta::find_scene $corner]
    slack_line $report "$corner setup WNS" [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    slack_line $report "$corner setup TNS" [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
    slack_line $report "$corner hold WNS"  [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    slack_line $report "$corner hold TNS"  [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]
  }
}

# ------------------------------------------------------------------------------
#  Hold buffers
# ------------------------------------------------------------------------------
# Hold buffers must stay under the specification's share of the cell area.
# The repair names each one it adds after hold_buffer_pattern.
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc hold_buffers {} {
  global hold_buffer_pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $hold_buffer_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc hold_buffer_share {} {
  set total [cell_area [[ord::get_db_block] getInsts]]
  return [expr {100.0 * [cell_area [hold_buffers]] / $total}]
}

# ------------------------------------------------------------------------------
#  Clock arrivals
# ------------------------------------------------------------------------------
# Latency of a rising clk edge at a pin, midway between early and late, which
# is how the port budgets take the registers' mean arrival.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at [get_full_name $pin] in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc sram_clock_iterms {macro} {
  global sram_clock_pins
  set found {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in $sram_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc sram_arrival {macro corner} {
  set total 0.0
  set iterms [sram_clock_iterms $macro]
  foreach iterm $iterms {
    set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Each SRAM's clock latency and its lead on the register mean, at every
# corner. Returns the least lead of each corner.
proc report_sram_leads {path} {
  global corner_table
  set report [open $path w]
  set means [dict create]
  foreach corner [dict keys $corner_table] {
    dict set means $corner [mean_clock_arrival clk $corner]
    puts $report [format "%-36s %8.3f ns" "register mean arrival, $corner" [dict get $means $corner]]
  }
  puts $report ""
  puts $report [format "%-30s %9s %9s %9s %9s" SRAM "slow" "lead" "fast" "lead"]
  set least [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set row {}
    foreach corner [dict keys $corner_table] {
      set latency [sram_arrival $inst $corner]
      set lead [expr {[dict get $means $corner] - $latency}]
      lappend row $latency $lead
      if {![dict exists $least $corner] || $lead < [dict get $least $corner]} {
        dict set least $corner $lead
      }
    }
    puts $report [format "%-30s %9.3f %9.3f %9.3f %9.3f" [$inst getName] {*}$row]
  }
  puts $report ""
  dict for {corner lead} $least {
    puts $report [format "%-36s %8.3f ns" "least SRAM lead, $corner" $lead]
  }
  close $report
  return $least
}
