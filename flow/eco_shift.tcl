# ==============================================================================
#  eco_shift.tcl                 extracted shift timing and repair of the ECO
# ==============================================================================

set eco_mode shift
source flow/eco_timing.tcl
