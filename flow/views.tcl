# ==============================================================================
#  views.tcl            netlists, abstract and parasitics of the routed block
# ==============================================================================

source flow/common.tcl

set views_dir [setting VIEWS_DIR build/views]
set work_dir  $views_dir/work
file mkdir $work_dir

read_db $result_dir/final.odb

# ------------------------------------------------------------------------------
#  Netlists
# ------------------------------------------------------------------------------
write_verilog $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_pg.v

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------
# Each layer in use is blocked over the whole die. The pins are cut out of
# these blockages afterwards, so that the chip can reach them.
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------
# Sign-off extracts once with the kit's nominal rules and scales the
# capacitance of the whole file by its unit, 12 % up at slow and 12 % down
# at fast. The same is done here, so the views time as sign-off does.
set capacitance_scale {
  slow_1p08V_125C  1.12
  typ_1p20V_25C    1
  fast_1p32V_m40C  0.88
}

extract_parasitics -ext_model_file $extraction_rules
write_spef $work_dir/nominal.spef

set input [open $work_dir/nominal.spef]
set text [read $input]
close $input

set unit_line "\n*C_UNIT 1 PF\n"
set at [string first $unit_line $text]
if {$at < 0 || $at > 2000} {
  error "no capacitance unit of 1 PF in the header of nominal.spef"
}
set body_start [expr {$at + [string length $unit_line]}]

dict for {corner scale} $capacitance_scale {
  set output [open $views_dir/${design}_$corner.spef w]
  puts -nonewline $output [string range $text 0 $at]
  puts $output "*C_UNIT $scale PF"
  puts -nonewline $output [string range $text $body_start end]
  close $output
}
