# registers kept in the strips where their paths begin or end, matched by their names without escapes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name patterns box} $placed_registers {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] \
    [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr matched
      }
    }
    if {!$matched} {
      error "place: no register matches $pattern"
    }
    incr count $matched
  }
  puts "place: $name holds $count registers"
}
