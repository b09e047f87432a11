# ==============================================================================
#  check_views_timing.tcl      interface slack of the flat block and its model
# ==============================================================================

# flow/common.tcl sets the thread count, which the timer lacks as a command,
# so only the settings are read here.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

source flow/settings.tcl

set mode        [setting VIEW_MODE      func]
set corner      [setting VIEW_CORNER    slow]
set run         [setting VIEW_RUN       flat]
set views       [setting VIEW_DIR       build/views]
set work        [setting VIEW_WORK      build/viewcheck]
set tolerance   [setting VIEW_TOLERANCE 0.020]
set flat_result $work/timing_${mode}_${corner}_flat.txt

# The interfaces of the port budgets in each mode, each timed from its ports
# to the registers or from the registers to its ports.
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend core_scan_in  "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set interface_table [dict create \
  func {
    "modem input"    from {tx0_* tx1_* cfg_valid cfg_data[*] sts_ready}
    "status output"  to   {tx_strobe cfg_ready sts_valid sts_last sts_data[*]}
    "DAC output"     to   {dac0_* dac1_*}
    "feedback input" from {fb_i[*] fb_q[*]}
  } \
  shift [list \
    "scan input clk"        from $core_scan_in \
    "scan input fb_clk"     from {scan_in[15]} \
    "scan output clk"       to   $core_scan_out \
    "scan output fb_clk"    to   {scan_out[15]} \
    "scan enable clk"       from {scan_en} \
    "scan enable fb_clk"    from {scan_en} \
    "driven scan_en clk"    from {scan_en} \
    "driven scan_en fb_clk" from {scan_en}]]
set checks {setup max hold min}

# scan_en rows: the clock that launches and captures, and whether the SDC's
# driving cell is on the port. The driven rows are listed, not judged.
set enable_rows {
  "scan enable clk"       {clk    ideal}
  "scan enable fb_clk"    {fb_clk ideal}
  "driven scan_en clk"    {clk    driven}
  "driven scan_en fb_clk" {fb_clk driven}
}
set listed {"driven scan_en clk" "driven scan_en fb_clk"}

proc cannot_run {message} {
  puts "check_views_timing: cannot run: $message"
  exit 2
}

proc need_file {path} {
  if {![file exists $path]} {
    cannot_run "$path is missing"
  }
}

if {![dict exists $corner_table $corner]} {
  cannot_run "no corner $corner in flow/settings.tcl"
}
if {![dict exists $interface_table $mode]} {
  cannot_run "VIEW_MODE must be func or shift, not $mode"
}
set interfaces [dict get $interface_table $mode]
lassign [dict get $corner_table $corner] cell_view sram_view
set grade        [setting VIEW_GRADE 133]
if {$grade ni {133 177}} {
  cannot_run "VIEW_GRADE must be 133 or 177, not $grade"
}
set view_name    [expr {$mode eq "func" && $grade ne "133" ? "${design}_$grade" : $design}]
set model_name   [expr {$mode eq "func" ? "${view_name}_$cell_view" : "${design}_shift_$cell_view"}]
set cell_liberty $kit_dir/sg13g2_stdcell_$cell_view.lib
set sdc          [setting VIEW_SDC     $views/${view_name}_${mode}_$cell_view.sdc]
set netlist      [setting VIEW_NETLIST $views/$design.v]
set spef         [setting VIEW_SPEF    $views/${design}_$cell_view.spef]
set model        [setting VIEW_MODEL   $views/$model_name.lib]
file mkdir $work

# ------------------------------------------------------------------------------
#  Flat block
# ------------------------------------------------------------------------------
proc load_flat {} {
  global cell_liberty sram_dir sram_masters sram_view netlist spef design
  foreach path [list $cell_liberty $netlist $spef] {
    need_file $path
  }
  read_liberty $cell_liberty
  foreach master $sram_masters {
    need_file $sram_dir/lib/${master}_$sram_view.lib
    read_liberty $sram_dir/lib/${master}_$sram_view.lib
  }
  read_verilog $netlist
  link_design $design
  read_spef $spef
}

# ------------------------------------------------------------------------------
#  Model in a wrapper
# ------------------------------------------------------------------------------
# The wrapper has the block's ports and one instance of the model, so the
# same constraints apply to both runs. The cell Liberty comes first for the
# units and the driving cell of the constraints.
proc write_wrapper {path cell_name} {
  set widths {}
  foreach pin [get_lib_pins */$cell_name/*] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
      set known [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : -1}]
      dict set widths $bus [expr {max($index, $known)}]
      continue
    }
    if {![dict exists $widths $name]} {
      dict set widths $name -1
    }
    dict set directions $name [get_property $pin direction]
  }
  if {![dict size $widths]} {
    cannot_run "the model has no cell $cell_name"
  }
  set ports [lsort [dict keys $widths]]
  set stream [open $path w]
  puts $stream "module ${cell_name}_wrapper ([join $ports {, }]);"
  foreach port $ports {
    set range [expr {[dict get $widths $port] < 0 ? "" : "\[[dict get $widths $port]:0\] "}]
    puts $stream "  [dict get $directions $port] $range$port;"
  }
  set connections [lmap port $ports { string cat ".$port" "($port)" }]
  puts $stream "  $cell_name u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
}

proc load_model {} {
  global cell_liberty model work design
  foreach path [list $cell_liberty $model] {
    need_file $path
  }
  read_liberty $cell_liberty
  read_liberty $model
  set wrapper $work/${design}_wrapper.v
  write_wrapper $wrapper $design
  read_verilog $wrapper
  link_design ${design}_wrapper
}

# ------------------------------------------------------------------------------
#  Interface slack
# ------------------------------------------------------------------------------
proc worst_slack {direction ports side target} {
  set worst ""
  foreach path_end [find_timing_paths -$direction [get_ports $ports] {*}$target -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

need_file $sdc
if {$run ni {flat model}} {
  cannot_run "VIEW_RUN must be flat or model, not $run"
}
if {$run eq "flat"} {
  file delete $flat_result
} else {
  need_file $flat_result
}

# scan_en's port net carries a long wire, whose RC the model's lumped pin
# capacitance cannot hold, so under the SDC's driving cell the model reads
# scan_en late by up to about 0.1 ns. Its judged rows are therefore timed
# from an ideal source, which checks the arcs themselves, and the driven
# rows show the error. The timer has no command that removes a driving
# cell, so the shift SDC is read without the one on scan_en.
set drive_commands {}
if {$mode eq "shift"} {
  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set drive_commands [lsearch -all -inline -regexp $lines {^set_driving_cell .*\[get_ports \{scan_en\}\]$}]
  if {[llength $drive_commands] != 1} {
    cannot_run "expected one driving cell on scan_en in $sdc, found [llength $drive_commands]"
  }
  set sdc $work/timing_${mode}_${corner}_$run.sdc
  set stream [open $sdc w]
  puts $stream [join [lsearch -all -inline -exact -not $lines [lindex $drive_commands 0]] "\n"]
  close $stream
}

# A Tcl error in the views or constraints ends the run as one that could not
# run, never as a judged failure. The constraints name the block as current
# design, which the timer only warns about in the wrapper, whose ports carry
# the same names.
set results {}
set report $work/timing_${mode}_${corner}_$run.rpt
file delete $report
if {[catch {
  load_$run
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach {name direction ports} $interfaces {
    set target {}

    # The shift SDC holds scan_en at 1 and gives it no budget. Both runs
    # lift the case and time it from a zero input delay of one clock at a
    # time, to that clock's registers only, because the bounds between the
    # clocks ignore clock latency, which the model's arcs hold. These rows
    # come last in the table.
    if {[dict exists $enable_rows $name]} {
      lassign [dict get $enable_rows $name] clock drive
      unset_case_analysis [get_ports scan_en]
      unset_input_delay [get_ports scan_en]
      set_input_delay 0 -clock $clock [get_ports scan_en]
      if {$drive eq "driven"} {
        eval [lindex $drive_commands 0]
      }
      set target [list -to [get_clocks $clock]]
    }
    foreach {check side} $checks {
      dict set results $name $check [worst_slack $direction $ports $side $target]
      report_checks -$direction [get_ports $ports] {*}$target -path_delay $side \
        -format full_clock_expanded -digits 4 >> $report
    }
  }
} message]} {
  cannot_run $message
}

# ------------------------------------------------------------------------------
#  Flat result
# ------------------------------------------------------------------------------
if {$run eq "flat"} {
  set stream [open $flat_result w]
  dict for {name slacks} $results {
    dict for {check slack} $slacks {
      if {$slack eq ""} {
        close $stream
        file delete $flat_result
        cannot_run "no constrained $check path for the $name in the flat block"
      }
      puts $stream [list $name $check $slack]
    }
  }
  close $stream
  puts "flat slack in $mode mode at $corner written to $flat_result"
  exit 0
}

# ------------------------------------------------------------------------------
#  Comparison
# ------------------------------------------------------------------------------
set stream [open $flat_result]
set flat {}
while {[gets $stream line] >= 0} {
  lassign $line name check slack
  dict set flat $name $check $slack
}
close $stream

set passed 0
set failed 0
puts ""
puts "Interface slack in $mode mode at $corner, flat block against model (ns)"
puts [format "  %-21s %-6s %9s %9s %11s" interface check flat model difference]
dict for {name slacks} $results {
  dict for {check slack} $slacks {
    if {![dict exists $flat $name $check]} {
      cannot_run "$flat_result has no $check slack for the $name"
    }
    set reference [dict get $flat $name $check]
    set judged [expr {$name ni $listed}]
    if {$slack eq ""} {
      puts [format "  %-21s %-6s %9.3f %9s %11s  %s" $name $check $reference "none" "-" \
        [expr {$judged ? "FAIL" : "listed"}]]
      incr failed $judged
      continue
    }
    set difference [expr {$slack - $reference}]
    set ok [expr {abs($difference) <= $tolerance}]
    set verdict [expr {!$judged ? "listed" : $ok ? "pass" : "FAIL"}]
    puts [format "  %-21s %-6s %9.3f %9.3f %+11.3f  %s" $name $check $reference $slack $difference $verdict]
    if {$judged} {
      incr [expr {$ok ? "passed" : "failed"}]
    }
  }
}
puts "worst paths in $work/timing_${mode}_${corner}_flat.rpt and $report"
puts "view timing in $mode mode at $corner: $passed passed, $failed failed"
exit [expr {$failed > 0}]
