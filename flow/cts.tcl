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
foreach file $sdc_file { read_sdc $file }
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

# ------------------------------------------------------------------------------
#  Feedback clock tree
# ------------------------------------------------------------------------------
# The tree builder hangs the eight FIFO entry gates three buffer levels down
# and puts two buffer levels behind each, which makes fb_clk about 0.3 ns
# later than release 1.0, to which the chip is balanced. The domain holds
# only 234 flops, so its tree is built again by hand.
proc buffer_like {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [llength [signal_inputs $inst]] == 1
                && [llength [signal_outputs $inst]] == 1}]
}

proc signal_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Halves a set of pins across its longer side until each part fits a leaf.
proc clusters {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list $iterm {*}[centre [$iterm getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 $half-1] $size] [clusters [lrange $sorted $half end] $size]]
}

proc add_leaves {master tag iterms input} {
  global fb_cluster_size
  set count 0
  foreach group [clusters $iterms $fb_cluster_size] {
    lassign [centre_of $group] x y
    set leaf [add_buffer $master ${tag}_[incr count] $x $y $input]
    foreach iterm $group {
      $iterm connect [[$leaf findITerm X] getNet]
    }
  }
}

proc fb_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(fb_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no fb_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean slow arrival of the gated and of the free fb_clk flops
proc fb_means {} {
  global fb_gated
  set sums {gated 0.0 free 0.0}
  set counts {gated 0 free 0}
  foreach pin [all_registers -rise_clock fb_clk -edge_triggered -clock_pins] {
    set side [expr {[dict exists $fb_gated [[sta::sta_to_db_inst [$pin instance]] getName]] ? "gated" : "free"}]
    dict set sums $side [expr {[dict get $sums $side] + [fb_arrival $pin]}]
    dict incr counts $side
  }
  return [list [expr {[dict get $sums gated] / max(1, [dict get $counts gated])}] \
               [expr {[dict get $sums free] / max(1, [dict get $counts free])}]]
}

set fb_net [[$block findBTerm fb_clk] getNet]
set fb_gates [dict create]
set fb_free {}
set fb_gated [dict create]
set fb_buffers {}
set pending [list [list $fb_net ""]]
while {$pending ne ""} {
  lassign [lindex $pending 0] net gate
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $clock_gate_pattern $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set fb_gates $inst [list $iterm {}]
      lappend pending [list [[lindex [signal_outputs $inst] 0] getNet] $inst]
    } elseif {[regexp $scan_flop_pattern $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {$gate eq ""} {
        lappend fb_free $iterm
      } else {
        dict set fb_gates $gate [list [lindex [dict get $fb_gates $gate] 0] \
          [concat [lindex [dict get $fb_gates $gate] 1] [list $iterm]]]
        dict set fb_gated [$inst getName] 1
      }
    } elseif {[buffer_like $inst]} {
      lappend fb_buffers $inst
      lappend pending [list [[lindex [signal_outputs $inst] 0] getNet] $gate]
    } else {
      error "fb_clk reaches [$inst getName]/[[$iterm getMTerm] getName], which is no flop, gate or buffer"
    }
  }
}

# Take the pins off the built tree, and the tree away
foreach iterm $fb_free {
  $iterm disconnect
}
dict for {gate pins} $fb_gates {
  [lindex $pins 0] disconnect
  foreach iterm [lindex $pins 1] {
    $iterm disconnect
  }
}
set outputs [lmap inst $fb_buffers {[lindex [signal_outputs $inst] 0] getNet}]
foreach inst $fb_buffers {
  odb::dbInst_destroy $inst
}
foreach net $outputs {
  odb::dbNet_destroy $net
}
puts "fb_clk: [llength $fb_buffers] tree buffers removed, [dict size $fb_gates] gates, [llength $fb_free] free flops"

# New tree
# The pin lies about 1.8 mm from the FIFO. A strong buffer at the pin drives
# the eight entry gates over that distance in one span, and a second buffer
# at the pin feeds the free flops.
set gate_pins [lmap {gate pins} $fb_gates {lindex $pins 0}]
set pin_box [lindex [[lindex [[$block findBTerm fb_clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {max([$core yMin] + [dbu $branch_clearance], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
set fb_root [add_buffer $fb_root_buffer fb_clock_root $pin_x $pin_y $fb_net]
foreach iterm $gate_pins {
  $iterm connect [[$fb_root findITerm X] getNet]
}
# The gate cell is weak, so it drives one buffer beside it, and that buffer
# the leaves of the group.
set gate_index 0
dict for {gate pins} $fb_gates {
  lassign [centre $gate] x y
  set tag fb_clock_gate[incr gate_index]
  set driver [add_buffer $fb_branch_buffer $tag $x $y [[lindex [signal_outputs $gate] 0] getNet]]
  add_leaves $fb_leaf_buffer ${tag}_leaf [lindex $pins 1] [[$driver findITerm X] getNet]
}
set free_driver [add_buffer $fb_root_buffer fb_clock_free $pin_x $pin_y $fb_net]
add_leaves $fb_leaf_buffer fb_clock_free_leaf $fb_free [[$free_driver findITerm X] getNet]

# The two trunks from the pin are each about 2 mm long, and their wire, not
# their pins, sets most of the delay to the gates (flow notes, section 7.2).
# Wider wire lowers their resistance.
create_ndr -name fb_clock_trunk -width $fb_trunk_width -spacing $fb_trunk_spacing
foreach trunk [list $fb_root $free_driver] {
  assign_ndr -ndr fb_clock_trunk -net [[[$trunk findITerm X] getNet] getName]
}
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# The gated flops are brought up to the aim, then the free flops up to the
# gated ones without passing them, since the port registers are free, each by
# buffers of a delay learned from the last round.
lassign [fb_means] gated free
puts [format "fb_clk: gated flops %.3f ns, free flops %.3f ns" $gated $free]
set pad_delay 0.12
set rounds 0
while {$fb_latency_aim - $gated > $fb_skew_tolerance && [incr rounds] <= 4} {
  set count [expr {max(1, int(round(($fb_latency_aim - $gated) / $pad_delay)))}]
  add_pads $fb_branch_buffer fb_clock_pad$rounds $count [$fb_root findITerm A] $fb_root
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
  set before $gated
  lassign [fb_means] gated free
  set pad_delay [expr {max(0.03, ($gated - $before) / $count)}]
  puts [format "fb_clk: %d pads ahead of the gates, gated flops %.3f ns" $count $gated]
}
set rounds 0
while {$gated - $free > $fb_skew_tolerance && [incr rounds] <= 4} {
  set count [expr {int(floor(($gated - $free) / $pad_delay))}]
  if {$count == 0} {
    break
  }
  add_pads $fb_branch_buffer fb_clock_free_pad$rounds $count [$free_driver findITerm A] $free_driver
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
  set before $free
  lassign [fb_means] gated free
  set pad_delay [expr {max(0.03, ($free - $before) / $count)}]
  puts [format "fb_clk: %d pads on the free branch, gated flops %.3f ns, free flops %.3f ns" $count $gated $free]
}
puts [format "fb_clk: mean %.3f ns" [mean_clock_arrival fb_clk slow]]
set_dont_touch [get_cells fb_clock_*]
set_dont_touch [get_nets fb_clock_*]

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
