# ==============================================================================
#  layout_picture.tcl                      PNG picture of a layout's DEF
# ==============================================================================

source flow/common.tcl

set def_file      [setting PICTURE_DEF   $result_dir/detail_place.def]
set picture_file  [setting PICTURE_PNG   $result_dir/layout.png]
set picture_width [setting PICTURE_WIDTH 1200]

read_lefs
read_def $def_file

# With PICTURE_DIE the picture shows the die and nothing else, so that marks
# can be drawn onto it by position.
if {[setting PICTURE_DIE 0]} {
  set die [[ord::get_db_block] getDieArea]
  save_image -area [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \
    -width $picture_width $picture_file
} else {
  save_image -width $picture_width $picture_file
}
