# ==============================================================================
#  cts.tcl                          register tree and the early SRAM branch
# ==============================================================================

source flow/common.tcl
source flow/corners.tcl
open_stage_corners detail_place
read_constraints
run_hook estimates $extraction_rules

set block [ord::get_db_block]
set db    [ord::get_db]

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

# ------------------------------------------------------------------------------
#  SRAM clock pins off the root
# ------------------------------------------------------------------------------
# The tree builder would balance the SRAMs against the registers. Their clock
# pins are taken off the net here and get a branch of their own below.
set sram_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] in $sram_clock_pins} {
    dict lappend sram_pins $inst $iterm
  }
}
dict for {macro pins} $sram_pins {
  foreach iterm $pins {
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off clk: [llength [concat {*}[dict values $sram_pins]]]"

# ------------------------------------------------------------------------------
#  Register tree
# ------------------------------------------------------------------------------
# Gates are not copied, so that every gate of the netlist is one of the RTL.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_gate_clones

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  SRAM branch buffers
# ------------------------------------------------------------------------------
# Branch buffers may not stand inside a macro or its halo. A point that falls
# there moves up or down to the nearer side.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [dbu [expr {$macro_halo + $branch_clearance}]]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set core [$block getCoreArea]

proc clear_point {x y} {
  global keepouts core
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set y [expr {($y - $y1 < $y2 - $y && $y1 > [$core yMin]) || $y2 >= [$core yMax] ? $y1 : $y2}]
    }
  }
  return [list $x $y]
}

# A netlist keeps instances and nets in one name space, so the buffer's output
# net takes the buffer's name with _out added.
proc add_buffer {master name x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lassign [clear_point $x $y] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ------------------------------------------------------------------------------
#  SRAM branch
# ------------------------------------------------------------------------------
# The root stands on the row nearest the clock pin. One chain of buffers runs
# from it to each SRAM along a path up, then across, at most
# branch_stage_length per stage, and its last buffer stands just outside the
# halo in front of the SRAM's clock pins.
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set root_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y  [expr {[$core yMin] + [dbu $branch_clearance]}]
set root    [add_buffer $branch_root_buffer sram_clock_root $root_x $root_y $clock_net]
set root_net [[$root findITerm X] getNet]

set chains [dict create]
dict for {macro pins} $sram_pins {
  set box [$macro getBBox]
  set x 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
  }
  set x [expr {$x / [llength $pins]}]
  set offset [dbu [expr {$macro_halo + $branch_clearance}]]
  set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $offset : [$box yMax] + $offset}]

  set rise [expr {abs($y - $root_y)}]
  set run  [expr {abs($x - $root_x)}]
  set stages [expr {max(1, int(ceil(($rise + $run) / double([dbu $branch_stage_length]))))}]
  set tag [string map {. _} [$macro getName]]
  set input $root_net
  set first ""
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {($rise + $run) * $stage / double($stages)}]
    if {$along <= $rise} {
      set stage_x $root_x
      set stage_y [expr {$root_y + ($y > $root_y ? $along : -$along)}]
    } else {
      set stage_x [expr {$root_x + ($x > $root_x ? 1 : -1) * ($along - $rise)}]
      set stage_y $y
    }
    set buffer [add_buffer $branch_buffer sram_clock_${tag}_$stage $stage_x $stage_y $input]
    if {$first eq ""} {
      set first $buffer
    }
    set input [[$buffer findITerm X] getNet]
  }
  foreach iterm $pins {
    $iterm connect $input
  }
  dict set chains $macro [dict create first $first pads 0 stages $stages]
}

detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  Lead of each SRAM
# ------------------------------------------------------------------------------
# Each chain should arrive at the register mean less sram_lead. When the
# slowest bare chain is later than that, buffers between the clock port and
# the register tree's root delay the whole tree. Near SRAMs then arrive too
# early, and buffers just in front of their first stage bring them back.
# Buffers are only ever added, so each round rounds the count down and learns
# the delay of one buffer from the last, to avoid overshooting the aim.
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root} {
    set tree_root [$iterm getInst]
  }
}
set tree_rounds 0
set tree_pads 0
set tree_pad_delay 0.10
set pad_delay 0.12

proc chain_latencies {} {
  global chains
  dict for {macro chain} $chains {
    dict set chains $macro latency [sram_arrival $macro slow]
  }
}

proc add_pads {master tag count pin anchor} {
  set input [$pin getNet]
  $pin disconnect
  lassign [centre $anchor] x y
  for {set pad 1} {$pad <= $count} {incr pad} {
    set buffer [add_buffer $master ${tag}_$pad $x $y $input]
    set input [[$buffer findITerm X] getNet]
  }
  $pin connect $input
}

chain_latencies
for {set round 1} {$round <= $branch_rounds} {incr round} {
  set register_mean [mean_clock_arrival clk slow]
  set target [expr {$register_mean - $sram_lead}]
  set latest [tcl::mathfunc::max {*}[lmap {macro chain} $chains {dict get $chain latency}]]
  set late [expr {$latest - $target}]
  set short [expr {$register_latency_aim - $register_mean}]
  if {$late > $sram_lead_tolerance || $short > $sram_lead_tolerance} {
    set count [expr {max(1, int(ceil($late / $tree_pad_delay)), int(round($short / $tree_pad_delay)))}]
    add_pads $tree_pad_buffer clock_tree_pad[incr tree_rounds] $count [$tree_root findITerm A] $tree_root
    incr tree_pads $count
    puts [format "branch round %d: register mean %.3f ns, slowest SRAM %.3f ns, %d tree pads" \
      $round $register_mean $latest $count]
    detailed_placement -max_displacement $max_displacement
    estimate_parasitics -placement
    set tree_pad_delay [expr {max(0.03, ([mean_clock_arrival clk slow] - $register_mean) / $count)}]
    chain_latencies
    continue
  }

  set added 0
  dict for {macro chain} $chains {
    set missing [expr {$target - [dict get $chain latency]}]
    set count [expr {int(floor($missing / $pad_delay))}]
    if {$missing <= $sram_lead_tolerance || $count == 0} {
      dict set chains $macro added 0
      continue
    }
    set pads [dict get $chain pads]
    set first [dict get $chain first]
    add_pads $branch_pad_buffer sram_clock_[string map {. _} [$macro getName]]_pad[incr pads] \
      $count [$first findITerm A] $first
    dict set chains $macro pads [expr {[dict get $chain pads] + $count}]
    dict set chains $macro added $count
    incr added $count
  }
  puts [format "branch round %d: register mean %.3f ns, %d pad buffers added" $round $register_mean $added]
  if {$added == 0} {
    break
  }
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement

  set gained 0.0
  set count 0
  dict for {macro chain} $chains {
    set latency [sram_arrival $macro slow]
    if {[dict get $chain added] > 0} {
      set gained [expr {$gained + $latency - [dict get $chain latency]}]
      incr count [dict get $chain added]
    }
    dict set chains $macro latency $latency
  }
  if {$count > 0 && $gained > 0} {
    set pad_delay [expr {$gained / $count}]
  }
}

set_dont_touch [get_cells {sram_clock_* clock_tree_pad*}]
set_dont_touch [get_nets {sram_clock_* clock_tree_pad*}]

# ------------------------------------------------------------------------------
#  Clock report
# ------------------------------------------------------------------------------
set least [report_sram_leads $result_dir/cts_clock.rpt]
set report [open $result_dir/cts_clock.rpt a]
puts $report [format "%-36s %8d" "buffers ahead of the register tree" $tree_pads]
puts $report ""
puts $report [format "%-30s %7s %5s" "SRAM branch" stages pads]
dict for {macro chain} $chains {
  puts $report [format "%-30s %7d %5d" [$macro getName] [dict get $chain stages] [dict get $chain pads]]
}
close $report
puts [exec cat $result_dir/cts_clock.rpt]

if {[dict get $least fast] < $sram_lead_fast_min} {
  puts "WARNING: SRAM lead at the fast corner is below $sram_lead_fast_min ns"
}

# ------------------------------------------------------------------------------
#  Timing after the tree
# ------------------------------------------------------------------------------
report_clock_skew > $result_dir/cts_skew.rpt
set report [open $result_dir/cts.rpt w]
report_corner_slacks $report
close $report
puts [exec cat $result_dir/cts.rpt]

check_placement
global_connect
save_stage cts
