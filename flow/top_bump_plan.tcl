# the bump array by the released rule, held to the plan's count: a die too small for it fails here
source flow/top_bumps.tcl
if {$columns < [lindex $bump_plan 0] || $rows < [lindex $bump_plan 1]} {
  error "bumps: $columns x $rows bumps on a $die_width x $die_height um die, the plan has [join $bump_plan { x }]"
}
