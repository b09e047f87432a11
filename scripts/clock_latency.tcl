# ==============================================================================
#  clock_latency.tcl        clock insertion delay of the routed block
# ==============================================================================

source flow/common.tcl
source flow/corners.tcl

set corner      [setting CLOCK_CORNER  slow_1p08V_125C]
set netlist     [setting CLOCK_NETLIST $result_dir/final.v]
set spef_file   [setting CLOCK_SPEF    build/views/${design}_$corner.spef]
set report_file [setting CLOCK_REPORT  build/clocks/latency_$corner.rpt]
set sdc_file    [setting CLOCK_SDC     $sdc_file]

# The SRAM views of the fast corner are characterized at -55 C.
set sram_views {
  slow_1p08V_125C  slow_1p08V_125C
  typ_1p20V_25C    typ_1p20V_25C
  fast_1p32V_m40C  fast_1p32V_m55C
}

# First-level gates, one for each unit, given as cell instances
set unit_gates {
  u_chain0.u_clock_gate.u_cell
  u_chain1.u_clock_gate.u_cell
  u_adaptation.u_clock_gate.u_cell
  u_capture.u_read_gate.u_cell
}

proc fail {message} {
  puts "clock_latency: $message"
  exit 1
}

# ------------------------------------------------------------------------------
#  Timing set-up
# ------------------------------------------------------------------------------
if {![dict exists $sram_views $corner]} {
  fail "unknown corner $corner"
}
foreach file [list $netlist $spef_file {*}$sdc_file] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
read_lefs
read_liberty $kit_dir/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_views $corner].lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
read_spef $spef_file

set ::clock_tree_built 1
foreach file $sdc_file { read_sdc $file }
set_propagated_clock [all_clocks]

set clocks {}
foreach clock {clk fb_clk} {
  if {[get_clocks -quiet $clock] ne ""} {
    lappend clocks $clock
  }
}
if {[llength $clocks] != 2} {
  fail "expected clocks clk and fb_clk, found [llength $clocks] of them"
}

# ------------------------------------------------------------------------------
#  Arrivals
# ------------------------------------------------------------------------------
# Latency of the rising edge at a clock pin, midway between early and late,
# the same measure that the port budgets and the layout's SRAM lead take.
# OpenROAD's with_output_to_variable returns nothing here, so the report is
# caught with the timer's own string redirect.
proc arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Back from a register's clock pin through buffers and inverters to the clock
# port, listing the clock gates on the way, the nearest first.
proc gates_of {iterm} {
  global clock_gate_pattern
  set gates {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $gates
    }
    set inst [$driver getInst]
    if {[regexp $clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return $gates
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $gates
}

# A port register takes its D from an input port, or drives an output port,
# through buffers alone.
proc to_port {net} {
  set pending [list $net]
  for {set depth 0} {$depth < 8 && $pending ne ""} {incr depth} {
    set next {}
    foreach net $pending {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[llength [signal_inputs $inst]] != 1} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
  return 0
}

proc port_register {flop} {
  set data [$flop findITerm D]
  set output [$flop findITerm Q]
  return [expr {($data ne "NULL" && [from_port [$data getNet]])
                || ($output ne "NULL" && [$output getNet] ne "NULL" && [to_port [$output getNet]])}]
}

proc summary {values} {
  if {$values eq ""} {
    return [list 0 - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ------------------------------------------------------------------------------
#  Registers
# ------------------------------------------------------------------------------
# Clock gates and SRAMs are no registers of the tree and are left out, as in
# the port budgets. Every flop of the netlist must be found on one clock, so a
# clock pin cut from its tree fails the report.
set flop_count [llength [scan_flops]]
set found_flops 0
set rows {}
set means [dict create]
foreach clock $clocks {
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp $clock_gate_pattern $master]} {
      continue
    }
    set latency [arrival $pin $clock]
    if {$latency eq ""} {
      fail "no $clock arrival at [get_full_name $pin]"
    }
    incr found_flops
    set gates [gates_of [sta::sta_to_db_pin $pin]]
    dict lappend groups all $latency
    if {$gates eq ""} {
      dict lappend groups "free clock" $latency
    } else {
      dict lappend groups "behind a gate" $latency
      if {[llength $gates] == 1} {
        dict lappend groups "behind one gate" $latency
      } else {
        dict lappend groups "behind two gates or more" $latency
      }
      set outer [lindex $gates end]
      if {$outer in $unit_gates} {
        dict lappend groups "  $outer" $latency
      } else {
        dict lappend groups "  group gates on the free clock" $latency
      }
    }
    if {[port_register $inst]} {
      dict lappend groups "port registers" $latency
    }
  }
  if {![dict exists $groups all]} {
    fail "no register clock pin found on $clock"
  }
  dict set means $clock [lindex [summary [dict get $groups all]] 2]
  set order [list all "free clock" "behind a gate" "behind one gate" "behind two gates or more" \
    {*}[lmap gate $unit_gates {string cat "  " $gate}] "  group gates on the free clock" "port registers"]
  foreach group $order {
    set latencies {}
    if {[dict exists $groups $group]} {
      set latencies [dict get $groups $group]
    } elseif {[string match "  *" $group] || $group eq "behind two gates or more"} {
      continue
    }
    lappend rows [list $clock $group {*}[summary $latencies]]
  }
}
if {$found_flops != $flop_count} {
  fail "$found_flops of $flop_count flops have a rising clk or fb_clk edge at their clock pin"
}

# ------------------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------------------
set sram_rows {}
set sram_latencies {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterms [sram_clock_iterms $inst]
  if {$iterms eq ""} {
    fail "SRAM [$inst getName] has no clock pin on a net"
  }
  foreach iterm $iterms {
    set name [[$iterm getMTerm] getName]
    set pin [get_pins [$inst getName]/$name]
    set latency ""
    foreach clock $clocks {
      set latency [arrival $pin $clock]
      if {$latency ne ""} {
        break
      }
    }
    if {$latency eq ""} {
      fail "no clock arrival at [$inst getName]/$name"
    }
    lappend sram_latencies $latency
    lappend sram_rows [list [$inst getName] $name $clock $latency \
      [expr {[dict get $means $clock] - $latency}]]
  }
}
if {$sram_rows eq ""} {
  fail "no SRAM found"
}

# ------------------------------------------------------------------------------
#  Clock gate enables
# ------------------------------------------------------------------------------
# A gate takes its enable at its own clock pin, which is earlier than its
# flops' by the subtree behind it, so the least setup and hold slack of the
# enables is reported apart.
set enable_slacks {}
foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ sg13g2_slgcp_*"] \
               -filter "lib_pin_name == GATE"] {
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![dict exists $enable_slacks $check] || $slack < [lindex [dict get $enable_slacks $check] 0]} {
      dict set enable_slacks $check [list $slack [get_full_name $pin]]
    }
  }
}
if {[dict size $enable_slacks] != 2} {
  fail "no clock gate enable found"
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
file mkdir [file dirname $report_file]
set report [open $report_file.part w]
puts $report "Clock insertion delay of $design at $corner"
puts $report "Netlist $netlist, parasitics $spef_file, constraints $sdc_file"
puts $report "Latency of the rising edge from the clock port, midway between early and late (ns)"
puts $report ""
puts $report [format "%-8s %-36s %6s %8s %8s %8s" Clock Registers Count Least Mean Greatest]
foreach row $rows {
  lassign $row clock group count least mean greatest
  if {$count == 0} {
    puts $report [format "%-8s %-36s %6d %8s %8s %8s" $clock $group 0 - - -]
  } else {
    puts $report [format "%-8s %-36s %6d %8.3f %8.3f %8.3f" $clock $group $count $least $mean $greatest]
  }
}
puts $report ""
puts $report "Lead is the register mean of the SRAM's clock less its latency."
puts $report ""
puts $report [format "%-36s %-6s %-8s %8s %8s" SRAM Pin Clock Latency Lead]
foreach row [lsort -index 0 $sram_rows] {
  puts $report [format "%-36s %-6s %-8s %8.3f %8.3f" {*}$row]
}
lassign [summary $sram_latencies] count least mean greatest
puts $report ""
puts $report [format "%-52s %8.3f" "SRAM clock pins, least" $least]
puts $report [format "%-52s %8.3f" "SRAM clock pins, mean" $mean]
puts $report [format "%-52s %8.3f" "SRAM clock pins, greatest" $greatest]
puts $report ""
dict for {check worst} $enable_slacks {
  puts $report [format "%-52s %8.3f  %s" "clock gate enables, least $check slack" {*}$worst]
}
close $report
file rename -force $report_file.part $report_file
puts [exec cat $report_file]
