# tile store macros in one row across the middle, in facing pairs
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macro_names [$inst getName]
  }
}
set macros [lmap name [lsort -dictionary $macro_names] {$block findInst $name}]
if {[llength $macros] != 8} {
  error "floorplan: [llength $macros] instances of $macro_master, 8 expected"
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
# the channel is at least the settings' width, so that both macros of a pair stand on the 0.108 um grid
set pair_step [expr {ceil(($macro_width + $macro_channel) / 0.108) * 0.108}]
set pair_width [expr {$pair_step + $macro_width}]

# outer pairs stand flush with the core edge, because short rows beside a macro get no tap
set pair_gap [expr {($core_width - 4 * $pair_width) / 3}]
if {$pair_gap < 2 * [lindex $macro_halo 0]} {
  error "floorplan: core of $core_width um is too narrow for four macro pairs"
}
# y on a multiple of 2.16 um keeps rows and the M4 pin tracks in step
set macro_y [expr {round(($core_margin + ($core_height - $macro_height) / 2) / 2.16) * 2.16}]

set channel_boxes {}
# x at 0.216 um past a multiple of 0.432 um (four sites) puts every macro edge half an M5 track off the M5 grid. At the
# other three site phases the router left up to 444 markers between the pin wires and the macros' M4 supply pins.
for {set pair 0} {$pair < 4} {incr pair} {
  set left_x [expr {floor(($core_margin + $pair * ($pair_width + $pair_gap) - 0.216) / 0.432) * 0.432 + 0.216}]
  set right_x [expr {$left_x + $pair_step}]
  # the pins are on the macro's left edge, so the left macro is flipped to face the channel
  place_macro -macro_name [[lindex $macros [expr {2 * $pair}]] getName] -location [list $left_x $macro_y] -orientation MY -exact
  place_macro -macro_name [[lindex $macros [expr {2 * $pair + 1}]] getName] -location [list $right_x $macro_y] -orientation R0 -exact
  lappend channel_boxes [list [expr {$left_x + $macro_width}] $macro_y $right_x [expr {$macro_y + $macro_height}]]
}
foreach macro $macros {
  $macro setPlacementStatus FIRM
}

# each pair's channel is a fence of its own, filled after the scan swap
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $channel_boxes $pair] x1 y1 x2 y2
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round(($x1 + [lindex $macro_halo 0]) * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round(($x2 - [lindex $macro_halo 0]) * $dbu)}] [expr {round($y2 * $dbu)}]
  odb::dbGroup_create $region channel_$pair
}
