# ==============================================================================
#  check_layout.tcl           placed layout against floorplan and scan targets
# ==============================================================================

source flow/common.tcl

set placed_def    [setting CHECK_DEF           $result_dir/detail_place.def]
set floorplan_def [setting CHECK_FLOORPLAN_DEF $result_dir/scan_swap.def]
set limits_file   [setting CHECK_LIMITS        signoff/$design.limits.toml]

set results {}
proc record {name passed detail} {
  global results
  lappend results [list $name $passed $detail]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach file [list $placed_def $floorplan_def $limits_file] {
  if {![file exists $file]} {
    puts "check_layout: $file is missing"
    exit 1
  }
}
read_lefs
read_def $placed_def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
#  Utilization at the floorplan
# ------------------------------------------------------------------------------
# The floorplan is judged on the netlist after the scan swap, before placement
# adds buffers: cells and macros over the core, which the rows span. That DEF
# is read as text, since one session holds one design.
proc def_area {def_file} {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  set x1 1e30
  set y1 1e30
  set x2 -1e30
  set y2 -1e30
  set section ""
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {
      continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      set master [$db findMaster $name]
      if {$master ne "NULL"} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      }
    } elseif {[regexp {^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} \
                $line -> site x y across up step_x step_y]} {
      foreach lib [$db getLibs] {
        if {[set row_site [$lib findSite $site]] ne "NULL"} {
          break
        }
      }
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x + ($across - 1) * $step_x + [$row_site getWidth])}]
      set y2 [expr {max($y2, $y + ($up - 1) * $step_y + [$row_site getHeight])}]
    }
  }
  close $channel
  return [list $area [expr {($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]]
}

# The outline is frozen, so a smaller netlist only lowers the figure. It may
# not rise above the share that the outline was derived from.
lassign [def_area $floorplan_def] area core_area
set utilization [expr {$area / $core_area}]
set utilization_limit [expr {$core_utilization + $check_utilization_tolerance}]
record "floorplan utilization" \
  [expr {$utilization <= $utilization_limit}] \
  [format "%.2f %% (at most %.0f %% in the frozen outline)" [expr {100 * $utilization}] \
    [expr {100 * $utilization_limit}]]

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
record "core aspect" [expr {abs($aspect - $core_aspect) <= $check_aspect_tolerance}] \
  [format "%.4f (target %.2f +- %.2f)" $aspect $core_aspect $check_aspect_tolerance]

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set expected ""
  foreach {pattern facing} $macro_facing {
    if {[string match $pattern [$inst getName]]} {
      set expected [dict get $facing_orient $facing]
    }
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX} || $orient ne $expected} {
    lappend faults "[$inst getName] $orient (expected $expected)"
  }
}
record "macro orientation" [expr {[llength $macros] == 8 && $faults eq ""}] \
  [expr {$faults eq "" ? "[llength $macros] macros, R0 or MX, pins facing their logic" : [join $faults ", "]}]

# Every macro lies in the core, and every pair side by side leaves a channel
# of at least channel_min.
set faults {}
set channels {}
lassign [box_um [$block getCoreArea]] cx1 cy1 cx2 cy2
foreach a $macros {
  lassign [box_um [$a getBBox]] ax1 ay1 ax2 ay2
  if {$ax1 < $cx1 || $ay1 < $cy1 || $ax2 > $cx2 || $ay2 > $cy2} {
    lappend faults "[$a getName] reaches out of the core"
  }
  foreach b $macros {
    if {$a eq $b} {
      continue
    }
    lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
    if {$bx1 >= $ax2 && min($ay2, $by2) > max($ay1, $by1)} {
      set gap [expr {$bx1 - $ax2}]
      set channel [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
    } elseif {$by1 >= $ay2 && min($ax2, $bx2) > max($ax1, $bx1)} {
      set gap [expr {$by1 - $ay2}]
      set channel [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
    } elseif {$bx1 < $ax2 && $ax1 < $bx2 && $by1 < $ay2 && $ay1 < $by2} {
      lappend faults "[$a getName] overlaps [$b getName]"
      continue
    } else {
      continue
    }
    if {$gap < $channel_min - 0.005} {
      lappend faults [format "%s to %s %.2f um" [$a getName] [$b getName] $gap]
    } elseif {$gap <= 3 * $channel_min} {
      lappend channels $channel
    }
  }
}
record "macro placement" [expr {$faults eq ""}] \
  [expr {$faults eq "" ? "inside the core, every channel at least $channel_min um" : [join $faults ", "]}]

# Halos and keep-outs: each macro carries its halo, and no row comes within it.
set faults {}
set halo [dbu $macro_halo]
foreach inst $macros {
  set box [$inst getHalo]
  if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo
      || [$box xMax] < $halo || [$box yMax] < $halo} {
    lappend faults "[$inst getName] has no halo of $macro_halo um"
    continue
  }
  set outline [$inst getBBox]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$outline xMax] + $halo - 5 && [$outline xMin] - $halo + 5 < [$rbox xMax]
        && [$rbox yMin] < [$outline yMax] + $halo - 5 && [$outline yMin] - $halo + 5 < [$rbox yMax]} {
      lappend faults "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
}
record "macro halos" [expr {$faults eq ""}] \
  [expr {$faults eq "" ? "$macro_halo um on every side, rows cut" : [join $faults ", "]}]

set faults {}
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
    if {$bx1 <= $x1 + 0.005 && $by1 <= $y1 + 0.005 && $bx2 >= $x2 - 0.005 && $by2 >= $y2 - 0.005} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend faults [format "channel (%.1f %.1f) (%.1f %.1f)" {*}$channel]
  }
}
record "channel blockages" [expr {$channels ne "" && $faults eq ""}] \
  [expr {$faults eq "" ? "[llength $channels] channels under soft blockages" : [join $faults ", "]}]

# The register behind each SRAM output lies within dout_reach of the pin.
set faults {}
set checked 0
set farthest 0.0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set pin [[$iterm getMTerm] getName]
    foreach register [output_registers $inst $pin] {
      lassign [centre $register] rx ry
      set distance [um [expr {abs($rx - $x) + abs($ry - $y)}]]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $dout_reach} {
        lappend faults [format "%s/%s to %s %.0f um" [$inst getName] $pin [$register getName] $distance]
      }
      incr checked
    }
  }
}
record "SRAM output registers" [expr {$checked > 0 && $faults eq ""}] \
  [expr {$faults eq "" ? [format "%d registers, at most %.0f um from their pin" $checked $farthest] \
                       : "[llength $faults] beyond $dout_reach um: [join [lrange $faults 0 2] {, }]"}]

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------
set stretches [pin_stretches]
set die [$block getDieArea]
set faults {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set row ""
  foreach {pattern edge part} $pin_table {
    if {[string match $pattern $name]} {
      set row [list $edge $part]
      break
    }
  }
  if {$row eq ""} {
    lappend faults "$name is not in the pin table"
    continue
  }
  lassign $row edge part
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend faults "$name is not placed"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni [list $pin_layer_hor $pin_layer_ver]} {
      lappend faults "$name on $layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      set side west
      set position [um $y]
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
      set position [um $y]
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
      set position [um $x]
    } else {
      set side north
      set position [um $x]
    }
    lassign [dict get $stretches $part] begin end
    if {$side ne $edge || $position < $begin || $position > $end} {
      lappend faults [format "%s on the %s edge at %.2f um (expected %s, %s)" $name $side $position $edge $part]
    }
  }
  incr checked
}
record "pin sides" [expr {$faults eq ""}] \
  [expr {$faults eq "" ? "$checked pins on their edge and stretch" : [join [lrange $faults 0 4] ", "]}]

# ------------------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------------------
# A chain is followed from scan_in[i] through the SCD pins, passing buffers,
# to scan_out[i].
proc scan_successor {net} {
  global scan_flop_pattern
  set found {}
  set pending [list $net]
  set visited {}
  while {$pending ne ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found [list flop $inst]
        }
      } elseif {[llength [signal_inputs $inst]] == 1} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set faults {}
set all_flops [scan_flops]
set in_chain [dict create]
set domain_count [dict create]
set ports 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr ports
  set net [$bterm getNet]
  set length 0
  set root ""
  set last ""
  set end ""
  while 1 {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      lappend faults "chain $index branches or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $in_chain $object]} {
      lappend faults "chain $index loops at [$object getName]"
      break
    }
    dict set in_chain $object $index
    set domain [clock_domain $object]
    if {$root eq ""} {
      set root $domain
    } elseif {$domain ne $root} {
      lappend faults "chain $index crosses from $root to $domain at [$object getName]"
    }
    set last $object
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend faults "chain $index ends at $end"
  }
  if {$last ne "" && ![may_end_chain $last]} {
    lappend faults "chain $index ends on [$last getName], a synchronizer's first stage or a port register"
  }
  if {$root ne ""} {
    dict incr domain_count $root
  }
}
foreach {root count} $scan_chains {
  set found [expr {[dict exists $domain_count $root] ? [dict get $domain_count $root] : 0}]
  if {$found != $count} {
    lappend faults "$found chains on $root (expected $count)"
  }
}
set missing [expr {[llength $all_flops] - [dict size $in_chain]}]
if {$missing > 0} {
  lappend faults "$missing scan flops in no chain"
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  lappend faults "$plain flops without scan"
}
record "scan chains" [expr {$ports > 0 && $faults eq ""}] \
  [expr {$faults eq "" ? "$ports chains ([join [dict values $domain_count] { + }]), [dict size $in_chain] flops" : [join [lrange $faults 0 4] ", "]}]

# The enable reaches every scan flop and clock gate through buffers, or pairs
# of inverters that the timing repair puts in, with no net over the fanout
# limit.
set faults {}
set pending [list [list [$block findNet $scan_enable_port] 0]]
set reached 0
set inverted 0
while {$pending ne ""} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_[0-9]+$} $master]} {
      lappend pending [list [[$inst findITerm X] getNet] $parity]
    } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      if {$parity} {
        incr inverted
      } else {
        incr reached
      }
    }
  }
  if {$loads > $scan_fanout} {
    lappend faults "[$net getName] drives $loads loads"
  }
}
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr enables
  }
}
if {$inverted > 0} {
  lappend faults "$inverted scan enables reached inverted"
}
if {$reached != $enables} {
  lappend faults "$reached of $enables scan enables reached"
}
record "scan enable tree" [expr {$faults eq ""}] \
  [expr {$faults eq "" ? "$reached enables, fanout at most $scan_fanout" : [join [lrange $faults 0 4] ", "]}]

# ------------------------------------------------------------------------------
#  Hold buffers
# ------------------------------------------------------------------------------
# Hold repair names each buffer it adds after hold_buffer_pattern. Their area
# must stay under hold_buffer_percent of the standard cell area.
set cell_total 0.0
set hold_total 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_total [expr {$cell_total + $area}]
  if {[regexp $hold_buffer_pattern [$inst getName]]} {
    set hold_total [expr {$hold_total + $area}]
    incr hold_count
  }
}
set hold_share [expr {100.0 * $hold_total / $cell_total}]
record "hold buffers" [expr {$cell_total > 0 && $hold_share < $hold_buffer_percent}] \
  [format "%d buffers, %.2f %% of %.0f um2 of cells (limit %s %%)" \
     $hold_count $hold_share $cell_total $hold_buffer_percent]

# ------------------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------------------
# The top layers come from the specification's limits: signals stay at or
# below top_layer, the grid at or below top_supply_layer, where the supply
# pins lie.
set channel [open $limits_file]
set limits [read $channel]
close $channel
foreach key {top_layer top_supply_layer} {
  if {![regexp -line "^\\s*$key\\s*=\\s*\"(\\w+)\"" $limits -> limit($key)]} {
    puts "check_layout: no $key in $limits_file"
    exit 1
  }
}
set top_signal [[$tech findLayer $limit(top_layer)] getRoutingLevel]
set top_supply [[$tech findLayer $limit(top_supply_layer)] getRoutingLevel]
set faults {}
lassign [split $signal_layers -] low high
if {[$tech findLayer $low] eq "NULL" || [[$tech findLayer $high] getRoutingLevel] > $top_signal} {
  lappend faults "signal layers set to $signal_layers"
}
foreach layer [list $pin_layer_hor $pin_layer_ver] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} {
    lappend faults "pin layer $layer"
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {($supply && $level != $top_supply) || (!$supply && $level > $top_signal)} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        }
        if {[$layer getRoutingLevel] > $top_supply} {
          lappend faults "[$net getName] on [$layer getName]"
          break
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getRoutingLevel] > $top_signal} {
        lappend faults "[$net getName] routed on [[$decoder getLayer] getName]"
        break
      }
    }
  }
}
record "routing layers" [expr {$faults eq ""}] \
  [expr {$faults eq "" ? "signals on $signal_layers, supply pins on $limit(top_supply_layer)" : [join [lrange $faults 0 4] ", "]}]

# ------------------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------------------
set passed 0
set failed 0
puts ""
puts "Layout check of $placed_def"
foreach result $results {
  lassign $result name ok detail
  puts [format "  %-22s %-5s %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}
puts "layout: $passed passed, $failed failed"
exit [expr {$failed > 0}]
