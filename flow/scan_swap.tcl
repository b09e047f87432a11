# ==============================================================================
#  scan_swap.tcl                          flops replaced by their scan twins
# ==============================================================================

source flow/common.tcl
open_stage pins

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port"
}

# The scan twin has two pins more, which swapMaster refuses, so the flop is
# rebuilt under its own name with every pin on its old net.
proc replace_master {inst master} {
  set block [$inst getBlock]
  set name [$inst getName]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  $twin setOrient $orient
  $twin setLocation $x $y
  $twin setPlacementStatus $status
  foreach {pin net} $connections {
    set iterm [$twin findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan twin [$master getName] has no pin $pin"
    }
    $iterm connect $net
  }
  return $twin
}

# ------------------------------------------------------------------------------
#  Swap
# ------------------------------------------------------------------------------
# The scan enable is joined at once, so the netlist stays functional in every
# stage. Scan data inputs are joined when the chains are stitched.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp $flop_pattern [[$inst getMaster] getName] -> base
  set twin [$db findMaster [format $scan_twin_format $base]]
  if {$twin eq "NULL"} {
    error "[$inst getName] has no scan twin"
  }
  set flop [replace_master $inst $twin]
  [$flop findITerm SCE] connect $scan_enable
}
set swapped [llength $flops]

# ------------------------------------------------------------------------------
#  Clock gates
# ------------------------------------------------------------------------------
# A gate without a test enable would stop its registers' clock in shift.
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $plain_gate_pattern $master]} {
    error "clock gate [$inst getName] ($master) has no test enable"
  }
  if {![regexp $clock_gate_pattern $master]} {
    continue
  }
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr rewired
  }
  incr gates
}

set report [open $result_dir/scan_swap.rpt w]
puts $report [format "%-36s %6d" "flops swapped to scan twins" $swapped]
puts $report [format "%-36s %6d" "clock gates" $gates]
puts $report [format "%-36s %6d" "clock gate test enables rewired" $rewired]
close $report
puts [exec cat $result_dir/scan_swap.rpt]

save_stage scan_swap
