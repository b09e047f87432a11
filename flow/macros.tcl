# ==============================================================================
#  macros.tcl                     SRAM placement, halos and channel blockages
# ==============================================================================

source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# ------------------------------------------------------------------------------
#  Macros by master
# ------------------------------------------------------------------------------
set luts     [instances_of $lut_master]
set delays   [instances_of $delay_master]
set captures [instances_of $capture_master]
if {[llength $luts] != 4 || [llength $delays] != 2 || [llength $captures] != 2} {
  error "expected 4 LUTs, 2 delay lines and 2 capture buffers"
}

set lut_even0 [pick $luts     *u_chain0*u_lut_even*]
set lut_odd0  [pick $luts     *u_chain0*u_lut_odd*]
set lut_even1 [pick $luts     *u_chain1*u_lut_even*]
set lut_odd1  [pick $luts     *u_chain1*u_lut_odd*]
set delay0    [pick $delays   *u_chain0*u_delay_ram*]
set delay1    [pick $delays   *u_chain1*u_delay_ram*]
set capture0  [pick $captures *u_capture*u_buffer0*]
set capture1  [pick $captures *u_capture*u_buffer1*]

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [master_size $lut_even0] lut_width lut_height
lassign [master_size $delay0]    delay_width delay_height
lassign [master_size $capture0]  capture_width capture_height
set middle_height [expr {max($delay_height, $capture_height)}]

# ------------------------------------------------------------------------------
#  Core geometry
# ------------------------------------------------------------------------------
set core       [$block getCoreArea]
set core_left  [um [$core xMin]]
set core_right [um [$core xMax]]
set core_low   [um [$core yMin]]
set core_high  [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_high - $core_low}]
set row        [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]

# ------------------------------------------------------------------------------
#  Columns
# ------------------------------------------------------------------------------
# Both LUT rows share one gap, so the chains mirror each other. In the south
# row the gap carries the clock, reset and scan pins.
set south_pins 0
foreach {pattern edge stretch} $pin_table {
  if {$edge eq "south"} {
    incr south_pins [llength [get_ports $pattern]]
  }
}
set lut_gap [expr {max($channel_min, $south_pins * $south_pin_pitch + 2 * $south_pin_clearance)}]

set x_lut_even $core_left
set x_lut_odd  [snap_up [expr {$core_left + $lut_width + $lut_gap}] $core_left $site_width]
set x_delay    $core_left
set x_capture  [snap_up [expr {$core_left + $delay_width + $middle_channel}] $core_left $site_width]

set east_strip [expr {$core_right - max($x_lut_odd + $lut_width, $x_capture + $capture_width)}]
if {$east_strip < $channel_min} {
  error [format "east strip of %.1f um is under the %.1f um channel minimum" $east_strip $channel_min]
}

# ------------------------------------------------------------------------------
#  Rows
# ------------------------------------------------------------------------------
# Height left between the macro rows goes to the chain 0 band, the central
# channel and the chain 1 band.
set free_height    [expr {$core_height - 2 * $lut_height - 2 * $middle_height}]
set band_height    [snap_down [expr {$free_height * $band_share}] 0 $row_height]
set channel_height [expr {$free_height - 2 * $band_height}]
if {$channel_height < $channel_min || $band_height < $channel_min} {
  error [format "bands of %.1f um and a channel of %.1f um do not fit" $band_height $channel_height]
}

set y_lut_north    [expr {$core_high - $lut_height}]
set y_lut_south    $core_low
set y_middle_north [snap_down [expr {$y_lut_north - $band_height - $middle_height}] $core_low $row_height]
set y_middle_south [snap_up [expr {$core_low + $lut_height + $band_height}] $core_low $row_height]

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
proc orientation_of {inst} {
  global macro_facing facing_orient
  foreach {pattern facing} $macro_facing {
    if {[string match $pattern [$inst getName]]} {
      return [dict get $facing_orient $facing]
    }
  }
  error "no facing given for [$inst getName]"
}

set placement [list \
  $lut_even0 $x_lut_even $y_lut_north    \
  $lut_odd0  $x_lut_odd  $y_lut_north    \
  $lut_even1 $x_lut_even $y_lut_south    \
  $lut_odd1  $x_lut_odd  $y_lut_south    \
  $delay0    $x_delay    $y_middle_north \
  $capture0  $x_capture  $y_middle_north \
  $delay1    $x_delay    $y_middle_south \
  $capture1  $x_capture  $y_middle_south ]

foreach {inst x y} $placement {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [orientation_of $inst] -exact
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
#  Halos
# ------------------------------------------------------------------------------
set halo [dbu $macro_halo]
foreach {inst x y} $placement {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
#  Channel blockages
# ------------------------------------------------------------------------------
# The placer would fill the channels between macros, and global routing then
# overflows at their mouths. A soft blockage over each channel, reaching
# mouth_depth beyond its open ends, keeps them for wires and repair buffers.
set macros [concat $luts $delays $captures]
set channel_limit [expr {3 * $channel_min}]
set channels {}
foreach a $macros {
  lassign [list [um [[$a getBBox] xMin]] [um [[$a getBBox] yMin]] \
                [um [[$a getBBox] xMax]] [um [[$a getBBox] yMax]]] ax1 ay1 ax2 ay2
  foreach b $macros {
    lassign [list [um [[$b getBBox] xMin]] [um [[$b getBBox] yMin]] \
                  [um [[$b getBBox] xMax]] [um [[$b getBBox] yMax]]] bx1 by1 bx2 by2
    set low  [expr {max($ay1, $by1)}]
    set high [expr {min($ay2, $by2)}]
    set left  [expr {max($ax1, $bx1)}]
    set right [expr {min($ax2, $bx2)}]
    if {$bx1 > $ax2 && $bx1 - $ax2 <= $channel_limit && $high > $low} {
      set box [list $ax2 [expr {max($core_low, $low - $mouth_depth)}] \
                    $bx1 [expr {min($core_high, $high + $mouth_depth)}]]
      set gap [expr {$bx1 - $ax2}]
    } elseif {$by1 > $ay2 && $by1 - $ay2 <= $channel_limit && $right > $left} {
      set box [list [expr {max($core_left, $left - $mouth_depth)}] $ay2 \
                    [expr {min($core_right, $right + $mouth_depth)}] $by1]
      set gap [expr {$by1 - $ay2}]
    } else {
      continue
    }
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
    lappend channels [list [$a getName] [$b getName] $gap]
  }
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------
set report [open $result_dir/macros.rpt w]
puts $report [format "%-34s %-34s %9s %9s %s" instance master x y orient]
foreach {inst x y} $placement {
  set box [$inst getBBox]
  puts $report [format "%-34s %-34s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
puts $report ""
puts $report [format "%-34s %9.2f um" "LUT gap" $lut_gap]
puts $report [format "%-34s %9.2f um" "east strip" $east_strip]
puts $report [format "%-34s %9.2f um" "band height" $band_height]
puts $report [format "%-34s %9.2f um" "central channel" [expr {$y_middle_north - $y_middle_south - $middle_height}]]
foreach channel $channels {
  puts $report [format "channel %-26s %-34s %9.2f um" {*}$channel]
}
close $report
puts [exec cat $result_dir/macros.rpt]

save_stage macros
