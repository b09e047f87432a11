# ==============================================================================
#  layout_hold_share.tcl        routed layout with too many hold buffers
# ==============================================================================

source flow/common.tcl

set good_def [setting CHECK_GOOD_DEF $result_dir/final.def]
set bad_def  [setting CHECK_BAD_DEF  $result_dir/bad_hold_share.def]

read_lefs
read_def $good_def

# Hold buffers are known by name, so buffers renamed after the hold pattern
# until they pass a tenth of the cell area stand for an overgrown repair.
set block [ord::get_db_block]
set cell_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_total [expr {$cell_total + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set renamed 0.0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]
      || [string match sg13g2_dfrbp* [$master getName]] || [string match sg13g2_sdfrbp* [$master getName]]} {
    $inst rename "hold[expr {900000 + [incr index]}]"
    set renamed [expr {$renamed + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$renamed > 0.1 * $cell_total} {
      break
    }
  }
}
puts [format "renamed %d cells, %.1f %% of the cell area" $index [expr {100 * $renamed / $cell_total}]]
write_def $bad_def
