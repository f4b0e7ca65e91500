source flow/platform.tcl
set level $::env(FLOW_LEVEL)
set build_dir build/$level

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef] $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1600}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width $width {*}$options $::env(FLOW_PICTURE)
