# The compact partition's tile store macros: one row of four facing pairs across the core, as released, with the end
# macros' halos inside the core and the three gaps between the pairs taking what the core leaves. The row's height
# (macro_row_shift, toward the spine edge when positive) and each pair's shift along the row (macro_pair_shifts) are
# the congestion settings.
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
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo 1]
# the channel is at least the settings' width, so that both macros of a pair stand on the 0.108 um grid
set pair_step [expr {ceil(($macro_width + $macro_channel) / 0.108) * 0.108}]
set pair_width [expr {$pair_step + $macro_width}]
set row_width [expr {4 * $pair_width}]

# the end macros' halos stay inside the core; the gaps must hold both halos
set pair_gap [expr {($core_width - 2 * $halo_x - $row_width) / 3}]
if {$pair_gap < 2 * $halo_x} {
  error [format "floorplan: the macro row (%.3f um with its end halos) does not fit a core of %.3f um: gaps of %.3f um,\
    at least %.3f needed" [expr {$row_width + 2 * $halo_x}] $core_width $pair_gap [expr {2 * $halo_x}]]
}
if {![info exists macro_pair_shifts]} {
  set macro_pair_shifts {0 0 0 0}
}
if {![info exists macro_row_shift]} {
  set macro_row_shift 0.0
}

# y on a multiple of 2.16 um keeps rows and the M4 pin tracks in step
set macro_y [expr {round(($core_margin + ($core_height - $macro_height) / 2 + $macro_row_shift) / 2.16) * 2.16}]
if {$macro_y - $halo_y < $core_margin || $macro_y + $macro_height + $halo_y > $core_margin + $core_height} {
  error "floorplan: the macro row at y $macro_y um leaves the core"
}

# x at 0.216 um past a multiple of 0.432 um (four sites) puts every macro edge half an M5 track off the M5 grid, as
# released; the first pair rounds inward, the others to the nearest such point
set core_left [expr {$core_margin}]
set core_right [expr {$core_margin + $core_width}]
set channel_boxes {}
set lefts {}
for {set pair 0} {$pair < 4} {incr pair} {
  set target [expr {$core_left + $halo_x + $pair * ($pair_width + $pair_gap) + [lindex $macro_pair_shifts $pair]}]
  if {$pair == 0} {
    set left_x [expr {ceil(($target - 0.216) / 0.432) * 0.432 + 0.216}]
  } elseif {$pair == 3} {
    set left_x [expr {floor(($target - 0.216) / 0.432) * 0.432 + 0.216}]
  } else {
    set left_x [expr {round(($target - 0.216) / 0.432) * 0.432 + 0.216}]
  }
  lappend lefts $left_x
}
# every halo inside the core, and every gap wide enough for the halos on both sides
if {[lindex $lefts 0] - $halo_x < $core_left - 1e-6 || [lindex $lefts 3] + $pair_width + $halo_x > $core_right + 1e-6} {
  error [format "floorplan: the macro row's end halos leave the core (%.3f to %.3f um in %.3f to %.3f)" \
    [expr {[lindex $lefts 0] - $halo_x}] [expr {[lindex $lefts 3] + $pair_width + $halo_x}] $core_left $core_right]
}
set gaps {}
for {set pair 1} {$pair < 4} {incr pair} {
  set gap [expr {[lindex $lefts $pair] - [lindex $lefts [expr {$pair - 1}]] - $pair_width}]
  if {$gap < 2 * $halo_x - 1e-6} {
    error [format "floorplan: the gap before pair %d is %.3f um, less than two halos" $pair $gap]
  }
  lappend gaps [format %.3f $gap]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set left_x [lindex $lefts $pair]
  set right_x [expr {$left_x + $pair_step}]
  # the pins are on the macro's left edge, so the left macro is flipped to face the channel
  place_macro -macro_name [[lindex $macros [expr {2 * $pair}]] getName] -location [list $left_x $macro_y] -orientation MY -exact
  place_macro -macro_name [[lindex $macros [expr {2 * $pair + 1}]] getName] -location [list $right_x $macro_y] -orientation R0 -exact
  lappend channel_boxes [list [expr {$left_x + $macro_width}] $macro_y $right_x [expr {$macro_y + $macro_height}]]
}
foreach macro $macros {
  $macro setPlacementStatus FIRM
}
puts [format "floorplan: macro row %.3f um wide at y %.3f um (%.3f um toward the spine), gaps %s um, bands %.3f um\
  (link side) and %.3f um (spine side)" $row_width $macro_y $macro_row_shift [join $gaps " "] \
  [expr {$macro_y - $core_margin}] [expr {$core_margin + $core_height - $macro_y - $macro_height}]]

# each pair's channel is a fence of its own, filled after the scan swap
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $channel_boxes $pair] x1 y1 x2 y2
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round(($x1 + $halo_x) * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round(($x2 - $halo_x) * $dbu)}] [expr {round($y2 * $dbu)}]
  odb::dbGroup_create $region channel_$pair
}
