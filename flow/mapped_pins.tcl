# Pins of another release of the block, mapped onto this die with their sides, layers and order kept. The source is a
# pin script of place_pin lines (flow/released_pins.py). Each rule names ports and how a pin's place along its edge
# maps: scale (by the ratio of the edges' lengths), keep (the same distance from the edge's start), middle (the same
# distance from the edge's middle), or span OLD_LOW OLD_HIGH NEW_LOW NEW_HIGH (the same share of a stretch of the
# edge). The mapped places are put on the layer's tracks, in their old order, at least two tracks apart.
set die_box [$block getDieArea]
set new_width [expr {double([$die_box dx]) / $dbu}]
set new_height [expr {double([$die_box dy]) / $dbu}]

set source_file [open $pin_map_source]
set source_text [read $source_file]
close $source_file
if {![regexp -line {^set die_outline \{(\S+) (\S+)\}$} $source_text -> old_width old_height]} {
  error "pins: $pin_map_source has no die outline"
}
set old_pins {}
foreach line [split $source_text "\n"] {
  if {![string match "place_pin *" $line]} {
    continue
  }
  if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} $line \
      -> name layer x y size_x size_y]} {
    error "pins: unparsed line in $pin_map_source: $line"
  }
  lappend old_pins [list $name $layer $x $y $size_x $size_y]
}

proc mapped_pin_rule {name} {
  foreach {patterns rule} $::pin_map_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [uplevel #0 [list subst $rule]]
      }
    }
  }
  error "pins: no mapping rule for $name"
}

# each old pin's edge, and its new place along that edge
set edges {}
foreach pin $old_pins {
  lassign $pin name layer x y size_x size_y
  set near [dict create W $x E [expr {$old_width - $x}] S $y N [expr {$old_height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $near] 0]
  if {[dict get $near $side] > 0.2} {
    error "pins: $name at $x $y lies on no edge of the $old_width x $old_height um die"
  }
  set along [expr {$side in {N S} ? $x : $y}]
  set old_length [expr {$side in {N S} ? $old_width : $old_height}]
  set new_length [expr {$side in {N S} ? $new_width : $new_height}]
  set rule [mapped_pin_rule $name]
  switch -- [lindex $rule 0] {
    scale { set mapped [expr {$along * $new_length / $old_length}] }
    keep { set mapped $along }
    middle { set mapped [expr {$new_length / 2 + $along - $old_length / 2}] }
    span {
      lassign [lrange $rule 1 4] old_low old_high new_low new_high
      set mapped [expr {$new_low + ($along - $old_low) * ($new_high - $new_low) / ($old_high - $old_low)}]
    }
    default { error "pins: unknown mapping rule $rule for $name" }
  }
  dict lappend edges "$side $layer" [list $mapped $along $name $size_x $size_y]
}

# on the tracks, in order, two tracks apart, within the edge and clear of its corners
set placed 0
foreach key [lsort [dict keys $edges]] {
  lassign $key side layer
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer]]
  set tracks [lsort -integer -unique [expr {$side in {N S} ? [$grid getGridX] : [$grid getGridY]}]]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set first [expr {double([lindex $tracks 0]) / $dbu}]
  set length [expr {$side in {N S} ? $new_width : $new_height}]
  set low [expr {$first + ceil((1.0 - $first) / $pitch) * $pitch}]
  set high [expr {$first + floor(($length - 1.0 - $first) / $pitch) * $pitch}]
  set pins [lsort -real -index 0 [lsort -real -index 1 [dict get $edges $key]]]
  set places {}
  set previous -1e9
  foreach pin $pins {
    set place [expr {$first + round(([lindex $pin 0] - $first) / $pitch) * $pitch}]
    set place [expr {max($place, $previous + 2 * $pitch, $low)}]
    lappend places $place
    set previous $place
  }
  # pushed past the edge's end: back from the end, in order
  set next 1e9
  for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
    set place [expr {min([lindex $places $index], $next - 2 * $pitch, $high)}]
    lset places $index $place
    set next $place
  }
  if {[lindex $places 0] < $low - 1e-6} {
    error "pins: [llength $pins] pins do not fit the $side edge on $layer"
  }
  set moved 0.0
  foreach pin $pins place $places {
    lassign $pin mapped along name size_x size_y
    set moved [expr {max($moved, abs($place - $mapped))}]
    switch -- $side {
      N { set location [list $place [expr {$new_height - $size_y / 2}]] }
      S { set location [list $place [expr {$size_y / 2}]] }
      W { set location [list [expr {$size_x / 2}] $place] }
      E { set location [list [expr {$new_width - $size_x / 2}] $place] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $size_x $size_y]
    incr placed
  }
  puts [format "pins: %d on the %s edge on %s, %.3f to %.3f um, at most %.3f um from the mapped place" \
    [llength $pins] $side $layer [lindex $places 0] [lindex $places end] $moved]
}
puts "pins: $placed pins mapped from $pin_map_source ($old_width x $old_height um)"

# the floorplan holds the die to the outline that the settings froze, if any
if {$core_from ne "outline"} {
  set die_outline [format "%.3f %.3f" $new_width $new_height]
}
