# ==============================================================================
#  gating_share.tcl          registers behind clock gates in the routed netlist
# ==============================================================================

source flow/common.tcl

set netlist     [setting GATING_NETLIST $result_dir/final.v]
set report_file [setting GATING_REPORT  build/clocks/gating.rpt]
set clock_ports {clk fb_clk}
set gate_limit  2
set unit_gates  {u_chain0.u_clock_gate u_chain1.u_clock_gate u_adaptation.u_clock_gate u_capture.u_read_gate}

# Registers that stay on the free clock with their multiplexers: the port
# registers, the status output registers and the FIFO and queue pointers
set ungated [setting GATING_UNGATED {
  ^u_config\.skid_
  ^u_status\.(sts_|read_pointer|write_pointer)
  ^u_chain[01]\.(dac_|sample_)
  ^u_feedback_fifo\.(port_|read_bin|read_gray|write_bin|write_gray)
}]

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
set open_gates {}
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
        # A spare clock gate leaves its output open until a fix uses it.
        if {$outputs eq ""} {
          lappend open_gates [$inst getName]
          continue
        }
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
# Synthesis builds most hold multiplexers from one or two gates (a22oi, or
# nor2b into a21o, say), so a flop's hold structure is taken as the gates on
# its paths from Q to D, at most two deep. Buffers and inverters do not count.
set hold_depth      2
set condition_limit 4
set widen_limit     2
set leaf_limit      12

# Cell models
# A cell's Liberty function becomes a bitwise expression over truth tables
# that hold one bit for each assignment of the leaf nets.
set cell_models [dict create]
proc cell_model {master} {
  global cell_models
  if {[dict exists $cell_models $master]} {
    return [dict get $cell_models $master]
  }
  set inputs {}
  set functions {}
  foreach port [get_lib_pins -quiet */$master/*] {
    switch [get_property $port direction] {
      input  {lappend inputs [get_property $port name]}
      output {lappend functions [$port function]}
    }
  }
  set function [lindex $functions 0]
  set model leaf
  if {[llength $functions] == 1 && $function ne ""} {
    set model gate
    foreach name [regexp -all -inline {[A-Za-z_]\w*} $function] {
      if {$name ni $inputs} {
        set model leaf
      }
    }
  }
  if {$model eq "gate" && [llength $inputs] == 1 && $function eq $inputs} {
    set model buffer
  } elseif {$model eq "gate" && [llength $inputs] == 1 && $function eq "!$inputs"} {
    set model inverter
  } elseif {$model eq "gate"} {
    set expression [string map {! ~ * & + |} $function]
    regsub -all {[A-Za-z_]\w*} $expression {$&} expression
    regsub -all {\m1\M} $expression {-1} expression
    set model [list gate [list [concat all $inputs] "expr {($expression) & \$all}"] $inputs]
  }
  dict set cell_models $master $model
  return $model
}

set leaf_tables {}
for {set index 0} {$index < $leaf_limit} {incr index} {
  set width [expr {1 << $index}]
  set table [expr {((1 << $width) - 1) << $width}]
  for {set span [expr {2 * $width}]} {$span < (1 << $leaf_limit)} {incr span $span} {
    set table [expr {$table | ($table << $span)}]
  }
  lappend leaf_tables $table
}
set all_ones [expr {(1 << (1 << $leaf_limit)) - 1}]
set q_table  [lindex $leaf_tables 0]

# Net tracing
proc traced {net} {
  global traced_nets
  if {[info exists traced_nets($net)]} {
    return $traced_nets($net)
  }
  set start $net
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set kind [lindex [cell_model [[[$driver getInst] getMaster] getName]] 0]
    if {$kind ni {buffer inverter}} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "inverter")}]
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  set traced_nets($start) [list $net $inverted]
  return $traced_nets($start)
}

proc gate_inputs {net} {
  global gate_cache
  if {[info exists gate_cache($net)]} {
    return $gate_cache($net)
  }
  set lambda ""
  set inputs {}
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set model [cell_model [[$inst getMaster] getName]]
    if {[lindex $model 0] eq "gate"} {
      set lambda [lindex $model 1]
      foreach pin [lindex $model 2] {
        lappend inputs {*}[traced [[$inst findITerm $pin] getNet]]
      }
    }
  }
  set gate_cache($net) [list $lambda $inputs]
  return $gate_cache($net)
}

# Hold structure
proc mark_hold_path {net q level} {
  global hold_depth hold_path
  if {$net eq $q} {
    return 1
  }
  if {$level > $hold_depth} {
    return 0
  }
  set found 0
  foreach {input inverted} [lindex [gate_inputs $net] 1] {
    if {[mark_hold_path $input $q [expr {$level + 1}]]} {
      set found 1
    }
  }
  if {$found} {
    dict set hold_path $net 1
  }
  return $found
}

proc truth_table {net} {
  global net_tables all_ones
  if {[dict exists $net_tables $net]} {
    return [dict get $net_tables $net]
  }
  lassign [gate_inputs $net] lambda inputs
  set values {}
  foreach {input inverted} $inputs {
    set value [truth_table $input]
    lappend values [expr {$inverted ? $value ^ $all_ones : $value}]
  }
  set value [apply $lambda $all_ones {*}$values]
  dict set net_tables $net $value
  return $value
}

# Sets of exactly size leaf values that force D to equal Q
proc forcing_sets {tables difference size {first 1} {selection -1} {chosen {}}} {
  set found {}
  for {set index $first} {$index < [llength $tables]} {incr index} {
    set table [lindex $tables $index]
    foreach value {0 1} {
      set narrowed [expr {$value ? $selection & $table : $selection & ~$table}]
      set picked [concat $chosen [list [list $index $value]]]
      if {$size > 1} {
        lappend found {*}[forcing_sets $tables $difference [expr {$size - 1}] \
          [expr {$index + 1}] $narrowed $picked]
      } elseif {($difference & $narrowed) == 0} {
        lappend found $picked
      }
    }
  }
  return $found
}

# The structure is widened by the gates behind its leaves, one level at a
# time, because the load enable often sits one gate back (nand2 of enable
# and data ahead of a nand2 hold gate, say). Smaller sets are preferred to
# nearer ones, so a single enable net wins over an enable and data pair.
proc read_hold {flop} {
  global hold_path net_tables leaf_tables leaf_limit widen_limit condition_limit all_ones q_table
  set q [[$flop findITerm Q] getNet]
  lassign [traced [[$flop findITerm D] getNet]] d d_inverted
  if {$d eq $q} {
    return [expr {$d_inverted ? {feedback {}} : {hold {{}}}}]
  }
  set hold_path [dict create]
  if {![mark_hold_path $d $q 1]} {
    return {none {}}
  }

  set cone [dict keys $hold_path]
  set stages {}
  for {set stage 0} {$stage <= $widen_limit} {incr stage} {
    set leaves [list $q]
    foreach gate $cone {
      foreach {input inverted} [lindex [gate_inputs $gate] 1] {
        if {$input ni $cone && $input ni $leaves} {
          lappend leaves $input
        }
      }
    }
    if {[llength $leaves] > $leaf_limit} {
      break
    }
    set tables [lrange $leaf_tables 0 [llength $leaves]-1]
    set net_tables [dict create]
    foreach leaf $leaves table $tables {
      dict set net_tables $leaf $table
    }
    set d_table [truth_table $d]
    if {$d_inverted} {
      set d_table [expr {$d_table ^ $all_ones}]
    }
    lappend stages [list $leaves $tables [expr {$d_table ^ $q_table}]]
    set widened 0
    foreach leaf [lrange $leaves 1 end] {
      if {[lindex [gate_inputs $leaf] 0] ne ""} {
        lappend cone $leaf
        set widened 1
      }
    }
    if {!$widened} {
      break
    }
  }
  if {[llength $stages] == 0} {
    return {unread {}}
  }

  # No hold at all when no assignment keeps both values of Q.
  set agree [expr {[lindex $stages end 2] ^ $all_ones}]
  if {(($agree >> 1) & $agree & ~$q_table) == 0} {
    return {feedback {}}
  }

  for {set size 1} {$size <= $condition_limit} {incr size} {
    foreach stage $stages {
      lassign $stage leaves tables difference
      set conditions {}
      foreach picked [forcing_sets $tables $difference $size] {
        set condition {}
        foreach pair $picked {
          lassign $pair index value
          lappend condition [list [lindex $leaves $index] $value]
        }
        lappend conditions $condition
      }
      if {$conditions ne ""} {
        return [list hold $conditions]
      }
    }
  }
  return {unread {}}
}

# Load conditions
proc net_name {net} {
  return [expr {$net eq "NULL" ? "open" : [$net getName]}]
}

# Synthesis often builds one enable twice from different gates, so a
# condition is keyed by its function of the register outputs and ports
# behind it, up to six gates back. Where more than twelve nets feed it, the
# condition nets themselves are the key.
set support_depth 6
proc condition_key {condition} {
  global condition_keys support_depth leaf_limit leaf_tables net_tables all_ones
  if {[info exists condition_keys($condition)]} {
    return $condition_keys($condition)
  }
  set depths [dict create]
  set support {}
  set pending {}
  foreach pair $condition {
    lappend pending [list [lindex $pair 0] 0]
  }
  while {$pending ne ""} {
    set next {}
    foreach entry $pending {
      lassign $entry net depth
      if {[dict exists $depths $net]} {
        continue
      }
      dict set depths $net $depth
      lassign [gate_inputs $net] lambda inputs
      if {$lambda eq "" || $depth == $support_depth} {
        lappend support $net
        continue
      }
      foreach {input inverted} $inputs {
        lappend next [list $input [expr {$depth + 1}]]
      }
    }
    set pending $next
  }

  if {[llength $support] > $leaf_limit} {
    set key [lsort [lmap pair $condition {list [net_name [lindex $pair 0]] [lindex $pair 1]}]]
    set condition_keys($condition) $key
    return $key
  }

  # Nets that the function does not depend on are dropped from the key.
  set kept $support
  while 1 {
    set order [lsort -indices [lmap net $kept {net_name $net}]]
    set net_tables [dict create]
    foreach net $support {
      dict set net_tables $net 0
    }
    foreach index $order table [lrange $leaf_tables 0 [llength $order]-1] {
      dict set net_tables [lindex $kept $index] $table
    }
    set hold $all_ones
    foreach pair $condition {
      lassign $pair net value
      set table [truth_table $net]
      set hold [expr {$hold & ($value ? $table : $table ^ $all_ones)}]
    }
    set used {}
    set position 0
    foreach index $order {
      set table [lindex $leaf_tables $position]
      if {(($hold & ~$table) << (1 << $position)) != ($hold & $table)} {
        lappend used [lindex $kept $index]
      }
      incr position
    }
    if {[llength $used] == [llength $kept]} {
      break
    }
    set kept $used
  }
  set key [list [lsort [lmap net $kept {net_name $net}]] [format %llx $hold]]
  set condition_keys($condition) $key
  return $key
}

# ------------------------------------------------------------------------------
#  Units
# ------------------------------------------------------------------------------
set units {u_config u_status}
foreach chain {u_chain0 u_chain1} {
  lappend units $chain
  foreach part {u_window u_envelope u_actuator u_delay u_update_even u_update_odd u_lut_even u_lut_odd} {
    lappend units $chain.$part
  }
}
lappend units u_capture u_capture.u_envelope u_adaptation u_feedback_fifo top

# A unit comes before its parts, so the last match is the deepest.
proc unit_of {name} {
  global units
  set found top
  foreach unit $units {
    if {[string match $unit.* $name]} {
      set found $unit
    }
  }
  return $found
}

proc register_name {flop} {
  regsub {\$_[A-Z0-9_]+$} [string map {\\[ [ \\] ]} [$flop getName]] "" name
  return $name
}

# ------------------------------------------------------------------------------
#  Counts
# ------------------------------------------------------------------------------
# The old holding count takes every flop whose Q reaches its D, so that its
# figure stays comparable with earlier runs.
set counts [dict create]
set holding [dict create]
set shares [dict create]
dict for {flop port} $flop_clock {
  set gate [dict get $flop_gate $flop]
  set side [expr {$gate eq "" ? "free" : "gated"}]
  set unit [unit_of [$flop getName]]
  lassign [read_hold $flop] class conditions
  dict incr counts "$port all"
  if {$gate eq ""} {
    dict incr counts "$port free"
    if {$class ne "none"} {
      dict incr counts "$port hold"
    }
  } else {
    dict incr counts "$port gated"
    dict incr counts "$port gate $gate"
  }
  foreach row [list "$unit $port" "* $port"] {
    dict incr counts "$row all"
    dict incr counts "$row $side"
    dict incr counts "$row $class $side"
  }
  if {$class eq "hold"} {
    set scope [list $unit $port $gate]
    set keys [lsort -unique [lmap condition $conditions {condition_key $condition}]]
    dict set holding $flop [list $scope $keys]
    foreach key $keys {
      dict incr shares [list $scope $key]
    }
  }
}

proc count {key} {
  global counts
  if {[dict exists $counts $key]} {
    return [dict get $counts $key]
  }
  return 0
}

# Groups
# A flop with several smallest conditions joins the one that most holding
# flops of its unit, clock and gate share.
set groups [dict create]
dict for {flop entry} $holding {
  lassign $entry scope keys
  set best ""
  set best_share 0
  foreach key [lsort $keys] {
    set share [dict get $shares [list $scope $key]]
    if {$share > $best_share} {
      set best $key
      set best_share $share
    }
  }
  dict lappend groups [list {*}$scope $best] $flop
}

set size_bins {1 1 2 2 3 3 4 7 8 15 16 63 64 1000000}
set large_groups {}
dict for {key members} $groups {
  lassign $key unit port gate
  set side [expr {$gate eq "" ? "free" : "gated"}]
  set size [llength $members]
  foreach {low high} $size_bins {
    if {$size >= $low && $size <= $high} {
      dict incr counts "$port $side bin $low groups"
      dict incr counts "$port $side bin $low flops" $size
    }
  }
  if {$size >= 4} {
    foreach scope [list "$unit $port" "* $port"] {
      dict incr counts "$scope groups"
      dict incr counts "$scope grouped" $size
    }
    set names [lsort -dictionary [lmap flop $members {register_name $flop}]]
    lappend large_groups [list $unit $port $gate $size [lindex $names 0] $names]
  }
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
puts $report "Written by scripts/gating_share.tcl from $netlist, do not edit."
puts $report ""
puts $report "Clock gating of $design"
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
puts $report [format "%-45s %6d" "clock gates with an open output" [llength $open_gates]]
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

# Holding flops by unit
set definition {
A flop holds its value when its own Q reaches its D through at most two gates
(buffers and inverters not counted) and some values of the other inputs make
D equal Q. Its load condition is the smallest set of nets, at most four, whose
values alone make D equal Q. These nets are taken at the inputs of the gates
between Q and D or up to two gates further back. Two conditions are the same
when they are the same function of the register outputs and ports up to six
gates behind them, or, where more than twelve such nets feed them, when they
name the same nets. A flop whose condition needs more nets, or whose hold
structure has more than twelve inputs, is counted as unread. A flop whose D
never keeps both values of Q does not hold.
}
puts $report ""
puts $report "Holding flops by unit"
puts $report [string trimright $definition]
puts $report ""
set unit_format "%-24s %-7s %6s %6s %6s %6s %6s %6s %6s %6s %6s"
puts $report [format $unit_format "" "" "" "" "" Hold Hold Unread Unread Groups Flops]
puts $report [format $unit_format Unit Clock All Gated Free gated free gated free "of 4+" "in 4+"]
foreach port $clock_ports {
  foreach unit [concat $units *] {
    if {[count "$unit $port all"] == 0} {
      continue
    }
    puts $report [format $unit_format [expr {$unit eq "*" ? "all units" : $unit}] $port \
      [count "$unit $port all"] [count "$unit $port gated"] [count "$unit $port free"] \
      [count "$unit $port hold gated"] [count "$unit $port hold free"] \
      [count "$unit $port unread gated"] [count "$unit $port unread free"] \
      [count "$unit $port groups"] [count "$unit $port grouped"]]
  }
}
puts $report ""
foreach port $clock_ports {
  puts $report [format "%-45s %6d" "flops on $port whose D never keeps Q" \
    [expr {[count "* $port feedback gated"] + [count "* $port feedback free"]}]]
}

# Group sizes
puts $report ""
puts $report "Groups of holding flops by size"
puts $report ""
puts $report "A group is the holding flops of one unit, clock and gate (or the free clock)"
puts $report "that share one load condition. A flop with several smallest conditions joins"
puts $report "the one that the most flops of its unit, clock and gate share."
puts $report ""
puts $report [format "%-8s %-6s %-6s %6s %6s" Clock Side Size Groups Flops]
foreach port $clock_ports {
  foreach side {gated free} {
    if {[count "* $port hold $side"] == 0} {
      continue
    }
    foreach {low high} $size_bins {
      if {$low == $high} {
        set label $low
      } elseif {$high > 1000} {
        set label $low+
      } else {
        set label $low-$high
      }
      puts $report [format "%-8s %-6s %-6s %6d %6d" $port $side $label \
        [count "$port $side bin $low groups"] [count "$port $side bin $low flops"]]
    }
  }
}

# Groups of four or more
set rows {}
foreach group $large_groups {
  lassign $group unit port gate size first
  lappend rows [list [lsearch $units $unit] $unit $port [expr {$gate eq "" ? "free clock" : $gate}] $size $first]
}
set rows [lsort -dictionary -index 5 $rows]
set rows [lsort -integer -decreasing -index 4 $rows]
set rows [lsort -index 2 $rows]
set rows [lsort -integer -index 0 $rows]
puts $report ""
puts $report "Groups of four or more holding flops"
puts $report ""
set group_format "%-24s %-7s %-32s %6s  %s"
puts $report [format $group_format Unit Clock Gate Flops "First register"]
foreach row $rows {
  puts $report [format $group_format {*}[lrange $row 1 end]]
}
close $report
file rename -force $report_file.part $report_file
puts [exec cat $report_file]

# Every flop of a group of four or more that still holds through a
# multiplexer must be one of the registers that stay ungated.
set held {}
foreach group $large_groups {
  lassign $group unit port gate size first names
  foreach name $names {
    if {![llength [lmap pattern $ungated {if {[regexp $pattern $name]} {set pattern} else continue}]]} {
      lappend held "$name ($size)"
      break
    }
  }
}
if {$held ne ""} {
  fail "[llength $held] groups of four or more flops hold through a multiplexer outside the ungated\
    registers: [join [lrange $held 0 4] {, }]"
}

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
