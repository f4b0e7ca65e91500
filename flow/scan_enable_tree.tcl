set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc tree_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [$iterm getAvgXY]
  }
  set box [$inst getBBox]
  return [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sinks split at the median of their longer side until each cluster meets the fan-out and wire-length limits
proc tree_clusters {sinks fanout wire} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $fanout && $width + $height <= $wire * $::dbu} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tree_clusters [lrange $sorted 0 $half-1] $fanout $wire] \
    [tree_clusters [lrange $sorted $half end] $fanout $wire]]
}

# Loads behind the buffers that placement put on the net; the buffers go, since the tree replaces them.
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master] && ![$inst isDoNotTouch]} {
      set output [$inst findITerm Y]
      set next [$output getNet]
      lappend loads {*}[tree_loads $next]
      foreach load [$next getITerms] {
        $load disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $next
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# one level of buffers, each at its cluster's centroid, driving the cluster from a net of its own
proc tree_level {group level sinks master fanout wire} {
  set buffers {}
  set index 0
  foreach cluster [tree_clusters $sinks $fanout $wire] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster]))}]
    set name scan_enable_${group}_${level}_$index
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend buffers [list [$buffer findITerm A] $x $y]
    lappend ::scan_enable_tree_nets $net
    lappend ::scan_enable_tree_cells $buffer
    incr index
  }
  return $buffers
}

# Each stagger group's scan enable, the net that scan swap found behind its scan-enable register, is built as a
# buffer tree before any repair and kept as built. Group A's net also feeds group B's register, which stays on the
# root so that the hand-over takes no tree delay.
set scan_enable_tree_nets {}
set scan_enable_tree_cells {}
set leaf_master [$db findMaster $scan_enable_leaf_cell]
set trunk_master [$db findMaster $scan_enable_trunk_cell]
foreach group {A B} {
  if {![dict exists $scan_enable_nets $group]} {
    error "scan enable tree: no scan enable net for group $group"
  }
  set gate_net [dict get $scan_enable_nets $group]

  set sinks {}
  set kept {}
  foreach iterm [tree_loads $gate_net] {
    set inst [$iterm getInst]
    if {[string match "*u_scan_enable*" [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend kept [$inst getName]
      $iterm connect $gate_net
      continue
    }
    lappend sinks [list $iterm {*}[lrange [tree_location $iterm] 1 2]]
  }
  set leaf_count [llength $sinks]

  set level 0
  set loads [tree_level $group $level $sinks $leaf_master $scan_enable_fanout $scan_enable_wire]
  while {[llength $loads] > $scan_enable_trunk_fanout} {
    incr level
    set count [llength $loads]
    set loads [tree_level $group $level $loads $trunk_master $scan_enable_trunk_fanout $scan_enable_trunk_wire]
    if {[llength $loads] >= $count} {
      error "scan enable tree: group $group level $level does not gather its $count loads"
    }
  }

  # one buffer at the middle of the last level's loads, and the root buffer at the enable gate ahead of it
  incr level
  set loads [tree_level $group $level $loads $trunk_master 1000 1e6]
  incr level
  set driver [[$gate_net getFirstOutput] getInst]
  set box [$driver getBBox]
  set gate_location [list {} [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root [tree_level $group $level [lmap load $loads {lreplace $gate_location 0 0 [lindex $load 0]}] \
    $trunk_master 1000 1e6]
  [lindex $root 0 0] connect $gate_net
  lappend scan_enable_tree_nets $gate_net
  puts "scan enable tree: group $group from [$gate_net getName], $leaf_count sinks, [expr {$level + 1}] levels,\
    [llength $loads] buffers behind the root buffer, kept on the gate: $kept"
}

foreach net $scan_enable_tree_nets {
  $net setDoNotTouch 1
}
foreach cell $scan_enable_tree_cells {
  $cell setDoNotTouch 1
}
