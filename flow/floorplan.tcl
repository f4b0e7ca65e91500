source flow/platform.tcl
set level $::env(FLOW_LEVEL)
source flow/$level.settings.tcl
set build_dir build/$level
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef] $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat $slow_libs [list $macro_lib] $::env(FLOW_BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $build_dir/1_synth.v
link_design $design_top
read_sdc $::env(FLOW_SDC)
source $rc_script
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

if {$core_from eq "cells"} {
  # core size from the synthesized cells, each flop at the size of its scan twin, grown as the routed layout grows them
  set cell_area 0.0
  set cell_count 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set core_area [expr {($cell_area * (1 + $routed_growth) + $macro_area) / $core_utilization}]
  puts [format "floorplan: %d cells %.1f um2 with scan, %.1f um2 routed, macros %.1f um2, core %.1f um2" \
    $cell_count $cell_area [expr {$cell_area * (1 + $routed_growth)}] $macro_area $core_area]
  set core_width [expr {sqrt($core_area * $core_aspect)}]
  set core_height [expr {$core_area / $core_width}]
} elseif {$core_from eq "outline"} {
  # the die of another release of the block; the grid rounding below keeps it
  set core_width [expr {[lindex $die_outline 0] - 2 * $core_margin - 1e-6}]
  set core_height [expr {[lindex $die_outline 1] - 2 * $core_margin - 1e-6}]
} else {
  # core size from the partitions: two columns either side of the spine, between the west and east strips
  set block_width [expr {double([[$db findMaster $block_master] getWidth]) / $dbu}]
  set block_height [expr {double([[$db findMaster $block_master] getHeight]) / $dbu}]
  set core_width [expr {$west_strip + 2 * $block_width + $column_channel + $east_strip}]
  set core_height [expr {2 * $block_height + $spine + 2 * $link_band}]
}

# outline on the row and site grid
set core_width [expr {ceil($core_width / $site_width / 2) * 2 * $site_width}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

source $macro_script

# pins by side, or where another release of the block has them
if {[info exists pin_script]} {
  source $pin_script
  if {$die_outline ne [format "%.3f %.3f" $die_width $die_height]} {
    error "floorplan: the die is $die_width x $die_height um, the pin script's $die_outline"
  }
  set placed [llength [lsearch -all -not [lmap term [$block getBTerms] {$term getFirstPinPlacementStatus}] NONE]]
  if {$placed != [llength [get_ports *]]} {
    error "floorplan: the pin script placed $placed of [llength [get_ports *]] ports"
  }
} else {
  set pin_count 0
  foreach {patterns region} $pin_sides {
    set ports [get_ports $patterns]
    set_io_pin_constraint -pin_names $ports -region [subst $region]
    incr pin_count [llength $ports]
  }
  if {$pin_count != [llength [get_ports *]]} {
    error "floorplan: $pin_count of [llength [get_ports *]] ports have a side"
  }
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks
}
set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

report_design_area
write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
