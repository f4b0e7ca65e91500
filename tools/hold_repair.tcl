# laypnr's hold repair also pads ends that already meet the margin, unless it is told to keep nothing in hand there
proc hold_repair_options {pad_met_ends} {
  if {$pad_met_ends} {
    return {}
  }
  return {-hold_missed_only}
}
