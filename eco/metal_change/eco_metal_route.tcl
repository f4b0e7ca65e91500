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

lassign [split $metal_change_layers -] bottom_layer top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

proc wire_shapes {wire} {
  set shapes {}
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  set shape [odb::dbShape]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY] [[$via getBottomLayer] getName] [[$via getTopLayer] getRoutingLevel]]
    } else {
      set layer [$shape getTechLayer]
      lappend shapes [list wire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$layer getName] \
        [$layer getRoutingLevel]]
    }
  }
  return $shapes
}

proc reaches_above {shapes} {
  foreach shape $shapes {
    if {[lindex $shape end] > $::top_level} {
      return 1
    }
  }
  return 0
}

# a via onto Metal1 or a Metal1 wire over a pin that left the net
proc over_lost_pin {net_name shape} {
  foreach lost $::metal_lost_pins {
    lassign $lost lost_net inst pin x1 y1 x2 y2
    if {$lost_net ne $net_name} {
      continue
    }
    if {[lindex $shape 0] eq "via" && [lindex $shape 4] eq "M1"} {
      lassign $shape kind via x y
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        return 1
      }
    } elseif {[lindex $shape 0] eq "wire" && [lindex $shape 6] eq "M1"} {
      lassign $shape kind layer a1 b1 a2 b2
      if {$a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1} {
        return 1
      }
    }
  }
  return 0
}

# Every net that the change leaves alone is held as special wiring, so that the router can neither move nor cross
# it. A net of the change keeps its wires, and the router adds or cuts its branches; the router routes anew a net
# that reaches above its top layer, so a net that gains a pin must not, and one that only loses a pin is held, cut
# at that pin.
set held 0
set cuts [open $build_dir/6_metal_cuts.txt w]
puts $cuts "# written by flow/eco_metal_route.tcl: shapes cut from held nets at the pins that left them"
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  if {[dict exists $metal_nets $name]} {
    if {[reaches_above $shapes]} {
      error "metal route: $name gains a pin but has wires above $top_layer"
    }
    continue
  }
  set cut [dict exists $metal_old_nets $name]
  if {$cut && ![reaches_above $shapes]} {
    continue
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {$cut && [over_lost_pin $name $shape]} {
        puts $cuts "$name $shape"
        continue
      }
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] NONE
      } else {
        odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
close $cuts
puts "metal route: $held nets held"

if {[info exists metal_wide_nets] && [llength $metal_wide_nets]} {
  create_ndr -name metal_span -spacing $metal_wide_spacing
  foreach name $metal_wide_nets {
    assign_ndr -ndr metal_span -net $name
  }
}
set_routing_layers -signal $metal_change_layers
global_route -congestion_report_file $build_dir/6_metal_congestion.rpt -verbose
detailed_route -output_drc $build_dir/6_metal_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
write_def $build_dir/6_metal_routed.def

# the nets that the splice takes from this session, and the pins that the held nets lost
set listing [open $build_dir/6_metal_nets.txt w]
puts $listing "# written by flow/eco_metal_route.tcl: routed nets of the change, then pins cut from held nets"
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $listing "routed [$net getName]"
  }
}
foreach lost $metal_lost_pins {
  lassign $lost name inst pin
  if {[[$block findNet $name] isSpecial]} {
    puts $listing "lost $name $inst $pin"
  }
}
close $listing
