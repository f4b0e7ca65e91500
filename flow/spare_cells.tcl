set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $name"
  }
  return $master
}

proc spare_clock_net {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  error "spare cells: no register matches $pattern"
}

# Each region's spares stand in a group of their own, with every input on one of the region's tie cells and every
# output open. Flops take the clock of the region's stagger group, so that scan swap and stitching put them on that
# group's chains.
set spare_count 0
set spare_kept {}
set spare_kept_nets {}
foreach {region box clock_pattern} $spare_regions {
  set dbregion [odb::dbRegion_create $block spare_$region]
  $dbregion setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $dbregion [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
    [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $dbregion spare_$region]
  set center_x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set center_y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  set clock_net [spare_clock_net $clock_pattern]

  set tie_inputs 0
  set tie_index 0
  set tie_net NULL
  foreach {cell count} $spare_mix {
    set master [spare_master $cell]
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${region}_[string tolower [lindex [split $cell _] 0]]_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $center_x $center_y
      $inst setPlacementStatus PLACED
      $group addInst $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$tie_net eq "NULL" || $tie_inputs == $spare_tie_fanout} {
          set tie [odb::dbInst_create $block [spare_master $spare_tie_cell] spare_${region}_tie_$tie_index]
          $tie setLocation $center_x $center_y
          $tie setPlacementStatus PLACED
          $group addInst $tie
          lappend spare_kept $tie
          set tie_net [odb::dbNet_create $block spare_${region}_tie_${tie_index}_net]
          foreach tie_term [$tie getITerms] {
            if {[[$tie_term getMTerm] getSigType] eq "SIGNAL" && [[$tie_term getMTerm] getIoType] eq "OUTPUT"} {
              $tie_term connect $tie_net
            }
          }
          lappend spare_kept_nets $tie_net
          set tie_inputs 0
          incr tie_index
          incr spare_count
        }
        $iterm connect $tie_net
        incr tie_inputs
      }
      if {![$master isSequential]} {
        lappend spare_kept $inst
      }
      incr spare_count
    }
  }
  puts "spare cells: $region holds [llength [$group getInsts]] cells, ties included"
}

# Gates and ties are kept through every repair, and the tie nets once scan swap has moved the flops. The flops are
# not, since stitching still connects them.
foreach inst $spare_kept {
  $inst setDoNotTouch 1
}
puts "spare cells: $spare_count in all"
