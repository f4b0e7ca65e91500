source scripts/flat_design.tcl

# The top's constraints leave the link FIFOs' crossings inside each partition to the partition's view. They are
# bounded here as in the partition's own constraints, to one core period without clock latency. In the test modes
# one scan clock runs both sides, and the paths are timed as they stand.
if {$::env(FLAT_MODE) eq "func"} {
  set_max_delay $::env(FLAT_BOUND_PS) -ignore_clock_latency -from [get_clocks link*_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks link*_clk] -to [get_clocks core_clk]
}

# Port budgets count from the mean clock arrival at the block's registers, which sign-off takes on the top's own
# registers and the partitions' clock pins; here the partitions' flops join that mean and move it, so paths from and
# to the top's ports are left to sign-off and the worst path between registers is reported.
foreach delay {max min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[string first / $start] >= 0 && [string first / $end] >= 0} {
      set worst [get_property $path slack]
      puts "worst path $delay $worst $start $end"
      break
    }
  }
  if {$worst eq ""} {
    error "flat timing: no path between registers among the 5000 worst $delay paths"
  }
  puts "registers worst slack $delay $worst"
}
report_worst_slack -max
report_worst_slack -min

# the ten worst paths through any partition boundary pin
set boundary [get_pins {u_part0/* u_part1/* u_part2/* u_part3/*}]
foreach check {setup hold} delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts "path $check [get_property $path slack] $start $end"
  }
}

# worst paths between registers from one clock to another, for each pair that the grade names
if {$::env(FLAT_MODE) eq "func" && [info exists ::env(FLAT_CROSSINGS)]} {
  foreach {launch capture} $::env(FLAT_CROSSINGS) {
    foreach check {setup hold} delay {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
                      -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[string first / $start] >= 0 && [string first / $end] >= 0} {
          set worst [get_property $path slack]
          puts "crossing $check $launch $capture $worst $start $end"
          report_checks -path_delay $delay -from [get_property $path startpoint] -to [get_property $path endpoint] \
            -format full_clock_expanded
          break
        }
      }
      if {$worst eq ""} {
        error "flat timing: no $check path between registers from $launch to $capture"
      }
    }
  }
}
puts "flat timing done"
