# ==============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed stage
# ==============================================================================

source flow/common.tcl

set stage   $::env(CHECK_STAGE)
set mode    $::env(CHECK_MODE)
set sdc     $::env(CHECK_SDC)
set out_dir $::env(CHECK_DIR)
file mkdir $out_dir

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check_placed: $text"
}

open_stage $stage
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Constraints that match nothing
# ------------------------------------------------------------------------------
# Each object query of the SDC is wrapped, so that an empty result is counted
# instead of passing with a warning.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "QUERY $args matches nothing"
    }
    return $found
  }]
}

set ::clock_tree_built 0
foreach file $sdc { read_sdc $file }

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}

# ------------------------------------------------------------------------------
#  Unconstrained endpoints and clocks
# ------------------------------------------------------------------------------
# The timer also lists endpoints that only a set_max_delay bounds, such as the
# first stage of a synchronizer, so those with a constrained path are dropped.
# An endpoint fails only when every mode leaves it unconstrained, because scan
# inputs are timed in shift alone.
proc listed_pins {file} {
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

check_setup -verbose -unconstrained_endpoints > $out_dir/setup_$mode.rpt
set endpoints [open $out_dir/unconstrained_$mode.txt w]
foreach name [listed_pins $out_dir/setup_$mode.rpt] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
  puts $endpoints $name
}
close $endpoints

check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $out_dir/clocks_$mode.rpt
set clock_findings [listed_pins $out_dir/clocks_$mode.rpt]
if {[llength $clock_findings]} {
  fail "[llength $clock_findings] clock pins, loops or generated clocks are flagged in $mode (clocks_$mode.rpt)"
}

# ------------------------------------------------------------------------------
#  Placement and macros
# ------------------------------------------------------------------------------
if {[catch {check_placement -verbose -report_file_name $out_dir/placement.rpt} message]} {
  fail "illegal placement: $message"
}

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
if {![llength $macros]} {
  fail "no macro in the design"
}

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open_pins > 5} {
  fail "$open_pins supply pins are unconnected in all"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/grid_$net.rpt} message]} {
    fail "supply net $net is not connected: $message"
  }
}

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
set summary [open $out_dir/summary_$mode.txt w]
foreach text $::failures {
  puts $summary $text
}
close $summary

if {[llength $::failures]} {
  puts "check_placed: $stage in $mode: [llength $::failures] failures"
  exit 1
}
puts "check_placed: $stage in $mode: pass"
