# moves the pins that metal_change lists; a pin leaves its old net, and a tie keeps its other loads
set metal_nets {}
set metal_old_nets {}
set metal_new_nets {}
set metal_lost_pins {}
foreach {name pin net_name} $metal_change {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "metal change: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal change: $name has no pin $pin"
  }
  if {[string index $net_name 0] eq "+"} {
    set net_name [string range $net_name 1 end]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      dict set metal_new_nets $net_name 1
    }
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "metal change: no net $net_name"
    }
  }
  # spares and the nets that the flow holds are freed for the move alone
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set metal_old_nets [$old getName] 1
    set box [$iterm getBBox]
    lappend metal_lost_pins [list [$old getName] $name $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set metal_nets $net_name 1
}
puts "metal change: [expr {[llength $metal_change] / 3}] pins moved, [dict size $metal_nets] nets gain a pin,\
  [dict size $metal_old_nets] nets lose one"
