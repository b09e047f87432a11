# ==============================================================================
#  gating_share.tcl          registers behind clock gates in the routed netlist
# ==============================================================================

source flow/common.tcl

set netlist     [setting GATING_NETLIST $result_dir/final.v]
set report_file [setting GATING_REPORT  build/clocks/gating.rpt]
set clock_ports {clk fb_clk}
set gate_limit  2
set unit_gates  {u_chain0.u_clock_gate u_chain1.u_clock_gate u_adaptation.u_clock_gate u_capture.u_read_gate}

proc fail {message} {
  puts "gating_share: $message"
  exit 1
}

if {![file exists $netlist]} {
  fail "$netlist is missing"
}
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Clock network
# ------------------------------------------------------------------------------
# From each clock port through buffers, inverters and the clock gates to the
# flops and SRAMs. A flop is counted under the last gate before it, and its
# depth is the number of gates between it and the port.
proc signal_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

set flop_gate [dict create]
set flop_clock [dict create]
set flop_depth [dict create]
set gate_clock [dict create]
set gate_depth [dict create]
set gate_front [dict create]
set sram_pins [dict create]
set other_loads {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  dict set sram_pins $port 0
  set pending [list [list [$bterm getNet] "" 0]]
  set seen {}
  while {$pending ne ""} {
    lassign [lindex $pending end] net gate depth
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set outputs [signal_outputs $inst]
      if {[[$inst getMaster] isBlock]} {
        dict incr sram_pins $port
      } elseif {[regexp $scan_flop_pattern $master] && $pin eq "CLK"} {
        if {[dict exists $flop_clock $inst]} {
          fail "[$inst getName] is reached from two clocks"
        }
        dict set flop_clock $inst $port
        dict set flop_gate $inst $gate
        dict set flop_depth $inst $depth
      } elseif {[regexp $clock_gate_pattern $master] && $pin eq "CLK"} {
        dict set gate_clock [$inst getName] $port
        dict set gate_depth [$inst getName] [expr {$depth + 1}]
        dict set gate_front [$inst getName] $gate
        lappend pending [list [[lindex $outputs 0] getNet] [$inst getName] [expr {$depth + 1}]]
      } elseif {[llength $outputs] == 1 && [llength [signal_inputs $inst]] == 1} {
        lappend pending [list [[lindex $outputs 0] getNet] $gate $depth]
      } elseif {[llength $outputs] > 0} {
        lappend other_loads "[$inst getName]/$pin"
      }
    }
  }
}

# Every flop must hang on a clock, so a clock pin cut from its tree fails.
set flops [scan_flops]
if {[dict size $flop_clock] != [llength $flops]} {
  set lost {}
  foreach flop $flops {
    if {![dict exists $flop_clock $flop]} {
      lappend lost [$flop getName]
    }
  }
  fail "[llength $lost] of [llength $flops] flops are reached from no clock port: [lrange $lost 0 4]"
}

# ------------------------------------------------------------------------------
#  Hold multiplexers
# ------------------------------------------------------------------------------
# Synthesis often builds a hold multiplexer from two gates (o21ai and an
# inverter, say), so a flop counts as holding its value when its own Q lies
# within two gates of its D. Buffers and inverters are not counted as gates.
proc holds_value {flop} {
  global scan_flop_pattern
  set nets [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  for {set level 0} {$level <= 2 && $nets ne ""} {incr level} {
    set next {}
    foreach net $nets {
      set source [source_of $net]
      if {$source eq "NULL"} {
        continue
      }
      set inst [$source getInst]
      if {$inst eq $flop} {
        return 1
      }
      set master [$inst getMaster]
      if {$level == 2 || [dict exists $seen $inst] || [$master isBlock]
          || [regexp $scan_flop_pattern [$master getName]]} {
        continue
      }
      dict set seen $inst 1
      foreach input [signal_inputs $inst] {
        lappend next [$input getNet]
      }
    }
    set nets $next
  }
  return 0
}

# ------------------------------------------------------------------------------
#  Counts
# ------------------------------------------------------------------------------
set counts [dict create]
dict for {flop port} $flop_clock {
  set gate [dict get $flop_gate $flop]
  dict incr counts "$port all"
  if {$gate eq ""} {
    dict incr counts "$port free"
    if {[holds_value $flop]} {
      dict incr counts "$port hold"
    }
  } else {
    dict incr counts "$port gated"
    dict incr counts "$port gate $gate"
  }
}

proc count {key} {
  global counts
  if {[dict exists $counts $key]} {
    return [dict get $counts $key]
  }
  return 0
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
proc line {report clock group flops total} {
  set share [expr {$total > 0 ? 100.0 * $flops / $total : 0.0}]
  puts $report [format "%-8s %-36s %6d %7.1f %%" $clock $group $flops $share]
}

file mkdir [file dirname $report_file]
set report [open $report_file.part w]
puts $report "Clock gating of $design"
puts $report "Netlist $netlist"
puts $report ""
puts $report "Each share is of the flops of the clock."
puts $report ""
puts $report [format "%-8s %-36s %6s %9s" Clock Flops Count Share]
set total_all 0
set total_gated 0
foreach port $clock_ports {
  set all [count "$port all"]
  incr total_all $all
  incr total_gated [count "$port gated"]
  line $report $port all $all $all
  line $report $port "free clock" [count "$port free"] $all
  line $report $port "  holding its value" [count "$port hold"] $all
  line $report $port "behind a gate" [count "$port gated"] $all
  foreach gate [lsort [dict keys $gate_clock]] {
    if {[dict get $gate_clock $gate] eq $port} {
      line $report $port "  $gate" [count "$port gate $gate"] $all
    }
  }
}
line $report both all $total_all $total_all
line $report both "behind a gate" $total_gated $total_all
puts $report ""
puts $report [format "%-45s %6d" "clock gates" [dict size $gate_clock]]
dict for {port pins} $sram_pins {
  puts $report [format "%-45s %6d" "SRAM clock pins on $port" $pins]
}
puts $report [format "%-45s %6d" "other loads of the clock network" [llength $other_loads]]
foreach load $other_loads {
  puts $report "  $load"
}

# Gates by level
set deepest 0
dict for {flop depth} $flop_depth {
  set deepest [expr {max($deepest, $depth)}]
}
set level_count {1 0 2 0}
puts $report ""
puts $report "Clock gates by level"
puts $report ""
puts $report "Level 1 holds the unit gates, level 2 every other gate. The depth of a gate"
puts $report "counts the gates from the clock port up to and including it, and a flop may"
puts $report "sit behind at most $gate_limit gates."
puts $report ""
puts $report [format "%-36s %-8s %5s %5s %6s  %s" Gate Clock Level Depth Flops "Gate in front"]
foreach gate [lsort [dict keys $gate_clock]] {
  set level 2
  foreach unit_gate $unit_gates {
    if {[string match $unit_gate.* $gate]} {
      set level 1
    }
  }
  dict incr level_count $level
  set front [dict get $gate_front $gate]
  puts $report [format "%-36s %-8s %5d %5d %6d  %s" $gate [dict get $gate_clock $gate] $level \
    [dict get $gate_depth $gate] [count "[dict get $gate_clock $gate] gate $gate"] \
    [expr {$front eq "" ? "none" : $front}]]
}
puts $report ""
puts $report [format "%-45s %6d" "gates at level 1" [dict get $level_count 1]]
puts $report [format "%-45s %6d" "gates at level 2" [dict get $level_count 2]]
puts $report [format "%-45s %6d" "most gates between a flop and its clock port" $deepest]
close $report
file rename -force $report_file.part $report_file
puts [exec cat $report_file]

# A third gate in front of a flop breaks the two-level plan of the clock tree.
set too_deep {}
dict for {flop depth} $flop_depth {
  if {$depth > $gate_limit} {
    lappend too_deep [string map {\\[ [ \\] ]} [$flop getName]]
  }
}
if {$too_deep ne ""} {
  fail "[llength $too_deep] of [dict size $flop_depth] flops hang on more than $gate_limit clock gates,\
    $deepest at most: [join [lrange [lsort -dictionary $too_deep] 0 4] {, }]"
}
