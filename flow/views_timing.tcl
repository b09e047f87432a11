# ==============================================================================
#  views_timing.tcl        timing model or plain constraints at one corner
# ==============================================================================

source flow/common.tcl

set views_dir [setting VIEWS_DIR build/views]
set work_dir  $views_dir/work
set corner    [setting VIEWS_CORNER typ_1p20V_25C]
set mode      [setting VIEWS_MODE func]
set step      [setting VIEWS_STEP model]
set grade     [setting VIEWS_GRADE 133]
file mkdir $work_dir
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
if {$grade ni {133 177}} {
  error "unknown grade $grade"
}

# The 133 MHz views keep the names of earlier releases. Shift runs at 25 MHz
# at either grade, so it has one set of views.
set view_name $design
if {$mode eq "func" && $grade ne "133"} {
  set view_name ${design}_$grade
}
set work_name ${mode}_${grade}_$corner

# ------------------------------------------------------------------------------
#  One corner
# ------------------------------------------------------------------------------
# Cell and SRAM views of each corner. The SRAM's fast view is characterized
# at -55 C.
set view_corners {
  slow_1p08V_125C  slow_1p08V_125C
  typ_1p20V_25C    typ_1p20V_25C
  fast_1p32V_m40C  fast_1p32V_m55C
}
if {![dict exists $view_corners $corner]} {
  error "unknown corner $corner"
}

read_db $result_dir/final.odb
read_liberty $kit_dir/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $view_corners $corner].lib
}
read_spef $views_dir/${design}_$corner.spef

set ::clock_tree_built 1

# ------------------------------------------------------------------------------
#  Reference latencies
# ------------------------------------------------------------------------------
# Early and late latency (ns) of the rising clock edge at a pin.
proc edge_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at $pin"
  }
  return [list $early $late]
}

# Reconvergence adjustment (ns) that the timer adds to the required time of
# the worst path from or to a port.
proc port_adjustment {direction port side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {
    report_checks $option [get_ports $port] -path_delay $side -format json -digits 6
  }
  if {![regexp {"crpr": ([-0-9.eE+]+)} $text -> seconds]} {
    return 0.0
  }
  return [expr {$seconds * 1e9}]
}

# A budget against a reference pin becomes a plain delay from the clock port.
# Inputs launch at the reference, late for max and early for min. Outputs are
# captured there, early for max and late for min. The timer adjusts the
# required time of such a path for the clock path that it shares with the
# reference, and that adjustment is folded in too, so the plain delay times
# the block exactly as the reference pin does.
proc plain_delay {command side delay reference port} {
  lassign $reference early late
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  set adjustment [port_adjustment $direction $port $side]
  switch $direction,$side {
    input,max  { return [expr {$delay + $late  - $adjustment}] }
    input,min  { return [expr {$delay + $early - $adjustment}] }
    output,max { return [expr {$delay - $early - $adjustment}] }
    output,min { return [expr {$delay - $late  - $adjustment}] }
  }
}

proc resolve_constraints {raw_path plain_path reference_path} {
  set input [open $raw_path]
  set lines [split [read $input] "\n"]
  close $input

  set pattern {^(set_(?:input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (-add_delay )?-reference_pin \[get_pins \{(\S+)\}\] (\[get_ports \{(\S+)\}\])$}
  set references [dict create]
  set resolved 0
  set output [open $plain_path w]
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    }
    if {[string match "*-reference_pin*" $line]} {
      if {![regexp $pattern $line -> command delay clock side add pin ports port]} {
        error "cannot resolve the reference in: $line"
      }
      if {![dict exists $references $clock $pin]} {
        dict set references $clock $pin [edge_arrival $pin $clock]
      }
      set value [plain_delay $command $side $delay [dict get $references $clock $pin] $port]
      puts $output [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" \
        $command $value $clock $side $add $ports]
      incr resolved
      continue
    }
    puts $output $line
  }
  close $output

  set table [open $reference_path w]
  dict for {clock pins} $references {
    dict for {pin times} $pins {
      puts $table [format "%-8s %9.4f %9.4f %s" $clock {*}$times $pin]
    }
  }
  close $table
  puts "resolved $resolved port delays against [dict size $references] clocks"
}

# ------------------------------------------------------------------------------
#  Plain constraints of a mode
# ------------------------------------------------------------------------------
proc write_plain_constraints {mode} {
  global work_dir work_name grade
  if {$mode eq "func"} {
    read_sdc constraints/grade_$grade.sdc
  }
  read_sdc constraints/$mode.sdc
  set stem $work_dir/$work_name
  write_sdc -digits 6 $stem.raw.sdc
  resolve_constraints $stem.raw.sdc $stem.sdc $stem.ref
}

# ------------------------------------------------------------------------------
#  Timing model
# ------------------------------------------------------------------------------
# The model is written from the mode's plain constraints without port
# budgets, uncertainty, loads or drivers. A driving cell on the clock port
# would otherwise be counted into every arc, and the chip brings its own
# drivers, loads and budgets.
proc write_model {mode} {
  global views_dir work_dir design corner view_name work_name
  set left_out {
    set_driving_cell set_input_transition set_load set_input_delay set_output_delay
    set_clock_uncertainty
  }
  set input [open $views_dir/${view_name}_${mode}_$corner.sdc]
  set command ""
  set model_sdc $work_dir/model_$work_name.sdc
  set output [open $model_sdc w]
  foreach line [split [read $input] "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set name [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$name ne "" && ![string match "#*" $name] && $name ni $left_out} {
      puts -nonewline $output $command
    }
    set command ""
  }
  close $input
  close $output

  read_sdc $model_sdc
  set library ${view_name}_$corner

  # Shift holds scan_en at 1, which would leave it without an arc. It is
  # freed here, so that the model carries its setup and hold at the scan
  # flops and clock gates for the change to capture. The other arcs move by
  # less than a picosecond, and the shift SDC holds scan_en again in the chip.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set library ${design}_shift_$corner
  }

  write_timing_model -library_name $library -cell_name $design $work_dir/$library.lib
}

switch $step {
  constraints { write_plain_constraints $mode }
  model       { write_model $mode }
  default     { error "unknown step $step" }
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
