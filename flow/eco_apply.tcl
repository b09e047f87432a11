# ==============================================================================
#  eco_apply.tcl                  the ECO patch applied to the routed start
# ==============================================================================

source flow/common.tcl
source flow/eco_common.tcl
read_db $eco_start_db
source [setting ECO_PATCH_TCL $result_dir/patch.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set eco_touched [dict create]
set report [open $result_dir/eco_apply.rpt w]

# ------------------------------------------------------------------------------
#  Patch against the start
# ------------------------------------------------------------------------------
set problems {}
set new_net_names [dict create]
foreach name $eco_nets {
  dict set new_net_names $name 1
  if {[eco_net $name] ne "NULL"} {
    lappend problems "new net $name exists in the start"
  }
}
foreach entry [concat $eco_cells $eco_registers $eco_gates] {
  lassign $entry name master pins
  if {[eco_inst $name] ne "NULL"} {
    lappend problems "new cell $name exists in the start"
  }
  if {[$db findMaster $master] eq "NULL"} {
    lappend problems "$name: no master $master"
  }
  foreach {pin net} $pins {
    if {![dict exists $new_net_names $net] && [eco_net $net] eq "NULL"} {
      lappend problems "$name/$pin: no net $net"
    }
  }
}
foreach entry [concat $eco_registers $eco_gates] {
  foreach name [lindex $entry 4] {
    if {[eco_inst $name] eq "NULL"} {
      lappend problems "[lindex $entry 0]: no register $name to take the clock from"
    }
  }
}
foreach name $eco_remove {
  if {[eco_inst $name] eq "NULL"} {
    lappend problems "no cell $name to remove"
  }
}
foreach entry $eco_reconnect {
  lassign $entry name pin net
  if {[eco_inst $name] eq "NULL"} {
    lappend problems "no cell $name to reconnect"
  } elseif {[[eco_inst $name] findITerm $pin] eq "NULL"} {
    lappend problems "$name has no pin $pin"
  }
  if {![dict exists $new_net_names $net] && [eco_net $net] eq "NULL"} {
    lappend problems "$name/$pin: no net $net"
  }
}
if {$problems ne ""} {
  foreach problem $problems {
    eco_log $report "patch error: $problem"
  }
  close $report
  error "the patch does not fit the start database: [llength $problems] problems"
}

set scan_enable [$block findNet $scan_enable_port]
set chains [eco_trace_chains]
eco_chain_report $chains $result_dir/eco_start_chains.rpt
set flops_before [llength [scan_flops]]
eco_log $report "start: [llength $chains] scan chains, $flops_before scan flops"

# ------------------------------------------------------------------------------
#  New nets and cells
# ------------------------------------------------------------------------------
proc patch_net {name} {
  set net [eco_net $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

foreach name $eco_nets {
  eco_touch [odb::dbNet_create $block [eco_escaped $name]]
}

set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_escaped $name]]
  foreach {pin net} $pins {
    eco_connect [eco_pin $inst $pin] [patch_net $net]
  }
  lappend new_cells $inst
}

# Registers become their scan twins. Clock, scan enable and scan data are
# joined below, once the cells have an aim.
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master pins source like
  if {![regexp $flop_pattern $master -> base]} {
    error "$name: $master is no flop of the swap"
  }
  set twin [$db findMaster [format $scan_twin_format $base]]
  if {$twin eq "NULL"} {
    error "$name: $master has no scan twin"
  }
  set inst [odb::dbInst_create $block $twin [eco_escaped $name]]
  foreach {pin net} $pins {
    if {$pin ni {CLK SCD SCE}} {
      eco_connect [eco_pin $inst $pin] [patch_net $net]
    }
  }
  lappend new_cells $inst
  lappend new_flops [list $inst $source $like]
}

set new_gates {}
foreach entry $eco_gates {
  lassign $entry name master pins source like
  if {![regexp $clock_gate_pattern $master]} {
    error "$name: $master is no clock gate with a test enable"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [eco_escaped $name]]
  foreach {pin net} $pins {
    if {$pin ni {CLK SCE}} {
      eco_connect [eco_pin $inst $pin] [patch_net $net]
    }
  }
  [[eco_pin $inst GCLK] getNet] setSigType CLOCK
  lappend new_cells $inst
  lappend new_gates [list $inst $source $like]
}

# The gate cell alone drove its flops at 0.28 ns of slew at typical, over
# sign-off's clock slew limit of 0.15 ns, so each new gate drives a clock
# buffer and the buffer drives the flops.
set gate_buffers [dict create]
foreach entry $new_gates {
  set gate [lindex $entry 0]
  set base eco_clock_[regsub -all {[^A-Za-z0-9_]+} [eco_plain [$gate getName]] _]
  set buffer [odb::dbInst_create $block [$db findMaster $eco_gate_buffer] $base]
  set net [odb::dbNet_create $block ${base}_net]
  $net setSigType CLOCK
  eco_connect [eco_pin $buffer A] [[eco_pin $gate GCLK] getNet]
  eco_connect [eco_pin $buffer X] $net
  lappend new_cells $buffer
  dict set gate_buffers $gate $net
  eco_log $report "clock buffer [$buffer getName] ($eco_gate_buffer) after [$gate getName]"
}
eco_log $report "created [llength $eco_nets] nets, [llength $eco_cells] cells,\
  [llength $new_flops] registers as scan twins, [llength $new_gates] clock gates"

# ------------------------------------------------------------------------------
#  Reconnected endpoints
# ------------------------------------------------------------------------------
foreach entry $eco_reconnect {
  lassign $entry name pin net
  set iterm [eco_pin [eco_inst $name] $pin]
  set old [$iterm getNet]
  eco_connect $iterm [patch_net $net]
  eco_log $report "reconnected [[eco_inst $name] getName]/$pin from\
    [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [[patch_net $net] getName]"
}

# ------------------------------------------------------------------------------
#  Chains around retired registers
# ------------------------------------------------------------------------------
# The successor's branch of the retired flop's output, from the first cell
# that serves the chain alone, moves to the retired flop's scan data source,
# so that hold buffers on the link stay in it.
proc chain_branch {sink q_net} {
  set pin $sink
  while 1 {
    set net [$pin getNet]
    if {$net eq $q_net || [llength [$net getBTerms]] + [llength [eco_loads $net]] != 1} {
      return $pin
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![eco_buffer [$driver getInst]]} {
      return $pin
    }
    set pin [lindex [signal_inputs [$driver getInst]] 0]
  }
}

proc pin_name {pin} {
  if {[string match *dbBTerm* $pin]} {
    return [$pin getName]
  }
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

set chain_of [dict create]
foreach chain $chains {
  lassign $chain index root flops
  foreach flop $flops {
    dict set chain_of $flop $index
  }
}
foreach name $eco_retired {
  set flop [eco_inst $name]
  if {![dict exists $chain_of $flop]} {
    error "retired register $name is on no scan chain"
  }
  set index [dict get $chain_of $flop]
  set q_net [[eco_pin $flop Q] getNet]
  set sinks [eco_chain_sinks $q_net]
  if {[llength $sinks] != 1} {
    error "retired register $name reaches [llength $sinks] scan sinks"
  }
  set branch [chain_branch [lindex $sinks 0] $q_net]
  set source [[eco_pin $flop SCD] getNet]
  if {[string match *dbBTerm* $branch]} {
    eco_touch [$branch getNet]
    $branch disconnect
    $branch connect $source
    eco_touch $source
  } else {
    eco_connect $branch $source
  }
  lassign [lindex $chains $index] index root flops
  set position [lsearch -exact $flops $flop]
  lset chains $index [list $index $root [lreplace $flops $position $position]]
  eco_log $report "chain $index: [pin_name $branch] moved from [$q_net getName] to [$source getName],\
    around the retired [$flop getName] (position $position)"
}

# ------------------------------------------------------------------------------
#  Removed cells
# ------------------------------------------------------------------------------
set removed {}
proc remove_cell {inst why} {
  global removed report
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      eco_touch [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend removed [$inst getName]
  eco_log $report "removed [$inst getName] ([[$inst getMaster] getName]): $why"
  odb::dbInst_destroy $inst
}

foreach name $eco_remove {
  remove_cell [eco_inst $name] "listed by the patch"
}

# The chain edits can leave hold buffers, clock buffers and antenna diodes
# with nothing to serve. They are swept, and so are the nets left empty.
set new_names [lmap inst $new_cells {$inst getName}]
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [eco_loads $net]
    set driver [driver_of $net]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset eco_touched $name
      eco_log $report "net $name left empty, destroyed"
      odb::dbNet_destroy $net
      set swept 1
    } elseif {![eco_has_driver $net]} {
      set diodes [lmap iterm $loads {
        expr {[[[$iterm getInst] getMaster] getName] eq $antenna_diode ? [$iterm getInst] : [continue]}}]
      if {[llength $diodes] == [llength $loads] && $diodes ne ""} {
        foreach diode $diodes {
          remove_cell $diode "antenna diode of a net without driver"
        }
        set swept 1
      }
    } elseif {$loads eq "" && [llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getName] ni $new_names && ([eco_buffer $inst] || $master in {sg13g2_tiehi sg13g2_tielo})} {
        remove_cell $inst "drives nothing after the edits"
        set swept 1
      }
    }
  }
}

# The patch script may list, for each retired flop, the scan data pins left
# on its output and the scan source that they must reach. It finds them from
# the netlist apart from the chains traced here, so the two must agree.
proc chain_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![eco_buffer [$driver getInst]]} {
      return $net
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  return $net
}

set stitch_faults {}
foreach entry $eco_stitches {
  lassign $entry register source loads
  foreach load $loads {
    lassign $load name pin
    set inst [eco_inst $name]
    if {$inst eq "NULL"} {
      lappend stitch_faults "stitch of $register: no cell $name"
      continue
    }
    set reached [chain_source [[eco_pin $inst $pin] getNet]]
    if {$reached ne [eco_net $source]} {
      lappend stitch_faults "stitch of $register: $name/$pin reaches [$reached getName], the patch says $source"
    } else {
      eco_log $report "stitch of $register: $name/$pin reaches $source, as the patch says"
    }
  }
}

# ------------------------------------------------------------------------------
#  Aims of the new cells
# ------------------------------------------------------------------------------
eco_aim_cells $new_cells
foreach inst $new_cells {
  lassign $eco_aim($inst) x y
  eco_log $report [format "aim of %-44s %9.3f %9.3f" [$inst getName] [um $x] [um $y]]
}

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------
# A clock net qualifies when it leads back through buffers alone to the
# source that the patch names (the clock port, or that clock gate's output),
# and never passes a net that clocks an SRAM.
proc clock_path_ok {net source} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return 0
      }
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getIoType] eq "INPUT" && [$bterm getName] eq $source}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp $::clock_gate_pattern [[$inst getMaster] getName]]} {
      return [expr {$inst eq [eco_inst $source]}]
    }
    if {![eco_buffer $inst] || ![regexp $::eco_buffer_rule [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return 0
}

# The candidate with spare fanout nearest the aim. Candidates are
# {net why} pairs; each is logged with its verdict.
proc nearest_clock_net {what candidates source aim} {
  global report eco_fanout
  set best ""
  set best_distance ""
  foreach net [lsort -unique $candidates] {
    set loads [llength [eco_loads $net]]
    set distance [eco_net_distance $net $aim]
    if {![clock_path_ok $net $source]} {
      set verdict "not on the branch of $source"
    } elseif {$loads >= $eco_fanout} {
      set verdict "full ($loads sinks)"
    } else {
      set verdict [format "%d sinks, %.1f um" $loads [um $distance]]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    eco_log $report "  $what: candidate [$net getName]: $verdict"
  }
  if {$best eq ""} {
    error "$what: no clock net of the branch of $source has spare fanout"
  }
  return $best
}

proc like_registers {names} {
  set found {}
  foreach name $names {
    set inst [eco_inst $name]
    if {$inst ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Gates first, since their own registers hang on them.
foreach entry $new_gates {
  lassign $entry gate source like
  set candidates {}
  foreach register [like_registers $like] {
    set leaf [driver_of [[eco_pin $register CLK] getNet]]
    if {$leaf ne "NULL" && [eco_buffer [$leaf getInst]]} {
      lappend candidates [[lindex [signal_inputs [$leaf getInst]] 0] getNet]
    }
  }
  eco_log $report "clock of gate [$gate getName] from $source, [llength $candidates] leaf buffer inputs:"
  set net [nearest_clock_net [$gate getName] $candidates $source $eco_aim($gate)]
  eco_connect [eco_pin $gate CLK] $net
  eco_log $report "  [$gate getName]/CLK on [$net getName]"
}

set gate_sinks [dict create]
foreach entry $new_flops {
  lassign $entry flop source like
  set gate [eco_inst $source]
  if {$gate ne "NULL" && [lsearch -index 0 $new_gates $gate] >= 0} {
    set net [dict get $gate_buffers $gate]
    dict incr gate_sinks $gate
    if {[dict get $gate_sinks $gate] > $eco_fanout} {
      error "gate $source would drive more than $eco_fanout registers"
    }
    eco_log $report "clock of [$flop getName]: output [$net getName] of the new gate $source"
  } else {
    set candidates [lmap register [like_registers $like] {[eco_pin $register CLK] getNet}]
    eco_log $report "clock of [$flop getName] from $source, [llength $candidates] like registers:"
    set net [nearest_clock_net [$flop getName] $candidates $source $eco_aim($flop)]
  }
  eco_connect [eco_pin $flop CLK] $net
  eco_log $report "  [$flop getName]/CLK on [$net getName]"
}

# ------------------------------------------------------------------------------
#  Scan enable
# ------------------------------------------------------------------------------
# New flops and gates join the enable tree at its nearest net with spare
# fanout. Only nets that reach the enable port through buffers and pairs of
# inverters qualify.
proc enable_polarity {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::scan_enable_port} {
        return [expr {$inverted % 2 == 0}]
      }
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![eco_buffer [$driver getInst]]} {
      return 0
    }
    if {[regexp $::eco_invert_rule [[[$driver getInst] getMaster] getName]]} {
      incr inverted
    }
    set net [[lindex [signal_inputs [$driver getInst]] 0] getNet]
  }
  return 0
}

set enable_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && $inst ni $new_cells} {
    lappend enable_nets [$iterm getNet]
  }
}
set enable_nets [lsearch -all -inline -not -exact [lsort -unique $enable_nets] NULL]
set enable_nets [lmap net $enable_nets {expr {[enable_polarity $net] ? $net : [continue]}}]
eco_log $report "scan enable: [llength $enable_nets] nets of the tree reach $scan_enable_port true"

foreach inst [concat [lmap entry $new_gates {lindex $entry 0}] [lmap entry $new_flops {lindex $entry 0}]] {
  set best ""
  foreach net $enable_nets {
    if {[llength [eco_loads $net]] >= $eco_fanout} {
      continue
    }
    set distance [eco_net_distance $net $eco_aim($inst)]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan enable net with spare fanout for [$inst getName]"
  }
  eco_connect [eco_pin $inst SCE] $best
  eco_log $report [format "scan enable of %s on %s (%d sinks now, %.1f um)" [$inst getName] [$best getName] \
    [llength [eco_loads $best]] [um $best_distance]]
}

# ------------------------------------------------------------------------------
#  New flops into the chains
# ------------------------------------------------------------------------------
# Each new flop joins the chain of its clock domain where it lengthens the
# chain least, between two flops next to each other. The link into the
# later flop, hold buffers and all, then feeds the new flop.
proc flop_point {flop} {
  global eco_aim
  if {[info exists eco_aim($flop)]} {
    return $eco_aim($flop)
  }
  return [centre $flop]
}

foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set flop [lindex $entry 0]
  set domain [clock_domain $flop]
  set point [flop_point $flop]
  set best ""
  foreach chain $chains {
    lassign $chain index root flops
    if {$root ne $domain} {
      continue
    }
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set before [flop_point [lindex $flops [expr {$position - 1}]]]
      set after  [flop_point [lindex $flops $position]]
      set cost [expr {[eco_distance $before $point] + [eco_distance $point $after] \
                      - [eco_distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position]
      }
    }
  }
  if {$best eq ""} {
    error "no chain of domain '$domain' for [$flop getName]"
  }
  lassign $best cost index position
  lassign [lindex $chains $index] index root flops
  set previous [lindex $flops [expr {$position - 1}]]
  set next [lindex $flops $position]
  set link [[eco_pin $next SCD] getNet]
  eco_connect [eco_pin $flop SCD] $link
  eco_connect [eco_pin $next SCD] [[eco_pin $flop Q] getNet]
  lset chains $index [list $index $root [linsert $flops $position $flop]]
  eco_log $report [format "chain %d (%s): %s between %s and %s, %.1f um longer" $index $domain \
    [$flop getName] [$previous getName] [$next getName] [um $cost]]
}

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
set faults $stitch_faults
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
set overloaded {}
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [llength [eco_loads $net]]
  if {$loads > 0 && ![eco_has_driver $net]} {
    lappend faults "net $name has $loads loads and no driver"
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    lappend faults "net $name drives nothing"
  }
  if {$loads > $eco_fanout} {
    lappend overloaded "$name ($loads)"
  }
}

set traced [eco_trace_chains]
eco_chain_report $traced $result_dir/eco_chains.rpt
set flops_after [llength [scan_flops]]
set on_chains 0
foreach chain $traced {
  lassign $chain index root flops
  incr on_chains [llength $flops]
  if {$flops ne [lindex $chains $index 2]} {
    lappend faults "chain $index does not trace as edited"
  }
  if {![may_end_chain [lindex $flops end]]} {
    lappend faults "chain $index ends on [[lindex $flops end] getName], which may not end a chain"
  }
}
set expected [expr {$flops_before - [llength $eco_retired] + [llength $new_flops]}]
if {$flops_after != $expected || $on_chains != $flops_after} {
  lappend faults "$flops_after scan flops, $on_chains on chains, $expected expected"
}
foreach fault $faults {
  eco_log $report "fault: $fault"
}
if {$faults ne ""} {
  close $report
  error "the patched netlist has [llength $faults] faults"
}

global_connect

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
eco_write_list $result_dir/eco_new_cells.txt [lmap inst $new_cells {$inst getName}]
eco_write_list $result_dir/eco_removed_cells.txt $removed
eco_write_list $result_dir/eco_touched_nets.txt [lsort [lmap name [dict keys $eco_touched] \
  {expr {[$block findNet $name] ne "NULL" ? $name : [continue]}}]]

puts $report ""
puts $report [format "%-36s %8d" "cells added" [llength $new_cells]]
puts $report [format "%-36s %8d" "cells removed" [llength $removed]]
puts $report [format "%-36s %8d" "cells moved" 0]
puts $report [format "%-36s %8d" "nets touched" [llength [eco_read_list $result_dir/eco_touched_nets.txt]]]
puts $report [format "%-36s %8d" "scan flops" $flops_after]
puts $report [format "%-36s %8d" "scan chains" [llength $traced]]
puts $report [format "%-36s %8s" "nets over fanout $eco_fanout" [expr {$overloaded eq "" ? 0 : $overloaded}]]
close $report
puts [exec tail -8 $result_dir/eco_apply.rpt]

save_stage eco_apply
