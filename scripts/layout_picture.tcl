# ==============================================================================
#  layout_picture.tcl                      PNG picture of a layout's DEF
# ==============================================================================

source flow/common.tcl

set def_file      [setting PICTURE_DEF   $result_dir/detail_place.def]
set picture_file  [setting PICTURE_PNG   $result_dir/layout.png]
set picture_width [setting PICTURE_WIDTH 1200]

read_lefs
read_def $def_file
save_image -width $picture_width $picture_file
