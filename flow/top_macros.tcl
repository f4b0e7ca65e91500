# partitions in two columns, the north pair mirrored about x so that every request edge faces the spine
set part_names {}
set queue_names {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $block_master} {
    lappend part_names [$inst getName]
  } elseif {$master_name eq $macro_master} {
    lappend queue_names [$inst getName]
  }
}
set parts [lmap name [lsort -dictionary $part_names] {$block findInst $name}]
if {[llength $parts] != 4 || [llength $queue_names] != 2} {
  error "floorplan: [llength $parts] partitions and [llength $queue_names] queue macros, 4 and 2 expected"
}

# x on a multiple of 0.432 um keeps the partitions' M5 pins on the top's tracks and sites
set west_x [expr {ceil(($core_margin + $west_strip) / 0.432) * 0.432}]
set east_x [expr {ceil(($west_x + $block_width + $column_channel) / 0.432) * 0.432}]
set south_y [expr {$core_margin + $link_band}]
set north_y [expr {$south_y + $block_height + $spine}]
place_macro -macro_name [[lindex $parts 0] getName] -location [list $west_x $north_y] -orientation MX -exact
place_macro -macro_name [[lindex $parts 1] getName] -location [list $east_x $north_y] -orientation MX -exact
place_macro -macro_name [[lindex $parts 2] getName] -location [list $west_x $south_y] -orientation R0 -exact
place_macro -macro_name [[lindex $parts 3] getName] -location [list $east_x $south_y] -orientation R0 -exact

# queue macros stacked about the spine in the east strip, pins east toward one channel beside the output register
set queue [lmap name [lsort -dictionary $queue_names] {$block findInst $name}]
set macro_width [expr {double([[[lindex $queue 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $queue 0] getMaster] getHeight]) / $dbu}]
set queue_x [expr {floor(($core_margin + $core_width - $macro_channel - $macro_width) / 0.108) * 0.108}]
set spine_y [expr {$south_y + $block_height + $spine / 2}]
set upper_y [expr {ceil(($spine_y + 1.0) / 2.16) * 2.16}]
set lower_y [expr {floor(($spine_y - 1.0 - $macro_height) / 2.16) * 2.16}]
place_macro -macro_name [[lindex $queue 0] getName] -location [list $queue_x $upper_y] -orientation MY -exact
place_macro -macro_name [[lindex $queue 1] getName] -location [list $queue_x $lower_y] -orientation MY -exact

foreach inst [concat $parts $queue] {
  $inst setPlacementStatus FIRM
}
