# ==============================================================================
#  gating_share.tcl          registers behind clock gates in the routed netlist
# ==============================================================================

source flow/common.tcl

set netlist     [setting GATING_NETLIST $result_dir/final.v]
set report_file [setting GATING_REPORT  build/clocks/gating.rpt]
set clock_ports {clk fb_clk}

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
# flops and SRAMs. A flop is counted under the last gate before it.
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
set gate_clock [dict create]
set sram_pins [dict create]
set other_loads {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  dict set sram_pins $port 0
  set pending [list [list [$bterm getNet] ""]]
  set seen {}
  while {$pending ne ""} {
    lassign [lindex $pending end] net gate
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
      } elseif {[regexp $clock_gate_pattern $master] && $pin eq "CLK"} {
        dict set gate_clock [$inst getName] $port
        lappend pending [list [[lindex $outputs 0] getNet] [$inst getName]]
      } elseif {[llength $outputs] == 1 && [llength [signal_inputs $inst]] == 1} {
        lappend pending [list [[lindex $outputs 0] getNet] $gate]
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
close $report
file rename -force $report_file.part $report_file
puts [exec cat $report_file]
