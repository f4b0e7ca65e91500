proc marker_count {file} {
  set report [open $file]
  set count [regexp -all {violation type:} [read $report]]
  close $report
  return $count
}

# Markers left beside a register file's supply pins stay where the router first reached the pin, however often it
# passes again. The signal nets that the markers name lose their wires and are routed afresh on their guides, first and
# giving way last, so that the wires around them make room.
proc clear_markers {report_file bottom_layer top_layer} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 3 && [marker_count $report_file]} {incr pass} {
    set report [open $report_file]
    set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
    close $report
    set first {}
    set taken {}
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend first [$net getName]
      lappend taken $net

      # the nets of the block's pins within 1 um give way too
      foreach term [$net getITerms] {
        if {![[[$term getInst] getMaster] isBlock]} {
          continue
        }
        lassign [$term getAvgXY] found x y
        foreach other [[$term getInst] getITerms] {
          lassign [$other getAvgXY] found other_x other_y
          if {$found && abs($other_y - $y) <= 1000 && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend taken [$other getNet]
          }
        }
      }
    }
    foreach net [lsort -unique $taken] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "route: wires of [$net getName] taken up"
      }
    }
    detailed_route -output_drc $report_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -verbose 1 -first_nets $first
  }
}
