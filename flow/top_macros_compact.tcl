source flow/top_macros.tcl

# The queue macros keep the released top's phase on the M5 tracks, 0.324 um past a multiple of 0.432 um. At the
# phase that the narrower die gives (0.108 um past) the router left 1,109 markers between the pin wires and the
# macros' M4 supply pins.
set queue_x [expr {floor(($core_margin + $core_width - $macro_channel - $macro_width - 0.324) / 0.432) * 0.432 + 0.324}]
foreach inst $queue {
  $inst setPlacementStatus PLACED
}
place_macro -macro_name [[lindex $queue 0] getName] -location [list $queue_x $upper_y] -orientation MY -exact
place_macro -macro_name [[lindex $queue 1] getName] -location [list $queue_x $lower_y] -orientation MY -exact
foreach inst $queue {
  $inst setPlacementStatus FIRM
}
