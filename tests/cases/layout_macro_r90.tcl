# ==============================================================================
#  layout_macro_r90.tcl          placed layout with one SRAM turned to R90
# ==============================================================================

source flow/common.tcl

set good_def [setting CHECK_GOOD_DEF $result_dir/detail_place.def]
set bad_def  [setting CHECK_BAD_DEF  $result_dir/bad_macro_r90.def]

read_lefs
read_def $good_def

# The turned LUT keeps its lower-left corner, so its pins face west and its
# outline runs over the band below it.
set lut [pick [instances_of $lut_master] *u_chain0*u_lut_even*]
lassign [$lut getLocation] x y
$lut setPlacementStatus PLACED
$lut setOrient R90
$lut setLocation $x $y
$lut setPlacementStatus FIRM
write_def $bad_def
