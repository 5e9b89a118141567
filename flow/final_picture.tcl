source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$block/setup.tcl

# The picture is drawn from the final DEF, about 400 pixels wide so that the
# file stays small. Fill and taps are left out.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_physical
read_def $build/$stage/$block.def
set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
save_image -resolution [expr {$die_width / 400}] \
  -display_option {Instances/Physical/* false} \
  $build/$stage/$block.png
