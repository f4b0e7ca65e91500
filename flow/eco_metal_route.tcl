source flow/platform.tcl
set level $::env(FLOW_LEVEL)
source flow/$level.settings.tcl
source flow/$level.route.tcl
set build_dir build/$level
set start_dir build/hzf_top_1250
set_thread_count $thread_count

# a scratch session from release 2.1's DEF, since the router moves neighbours in a session from the database
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef] $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $start_dir/6_final.def
set block [ord::get_db_block]
source flow/eco_metal_change.tcl

# Every net that the change leaves alone is held as special wiring, so that the router can neither move nor cross
# it. A net that loses a pin loses its wires and is routed again; one that only gains a pin keeps its wires.
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $metal_nets $name]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $metal_old_nets $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal route: $held nets held"

lassign [split $metal_change_layers -] bottom_layer top_layer
set_routing_layers -signal $metal_change_layers
global_route -congestion_report_file $build_dir/6_metal_congestion.rpt -verbose
detailed_route -output_drc $build_dir/6_metal_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
write_def $build_dir/6_metal_routed.def
