source flow/route_session.tcl

# the budgets as sign-off reads them, without the repair's margin
unset -nocomplain input_hold_margin port_setup_margin
set_thread_count $::env(PORT_THREADS)

# the routed top as the routed repair reads it: constraints after the tree, then the extracted wires
read_db $::env(PORT_ODB)
if {$::env(PORT_WIRES_FIRST)} {
  source $rc_script
  read_spef $::env(PORT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
if {!$::env(PORT_WIRES_FIRST)} {
  source $rc_script
  read_spef $::env(PORT_SPEF)
}

# worst hold at FF and setup at SS from each input port, in each path group
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
  if {$port in $clock_ports} {
    continue
  }
  foreach {delay corner} {min FF max SS} {
    with_output_to_variable text [list report_checks -path_delay $delay -from [get_ports $port] -scene $corner \
      -format end -digits 3]
    set group ""
    foreach line [split $text \n] {
      if {[regexp {^\S+ group (.+)$} $line -> name]} {
        set group [string map {{ } _} $name]
      } elseif {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
        if {$group eq ""} {
          error "port reference: slack without a path group for $port"
        }
        puts "port $port $delay $group $slack"
        set group ""
      }
    }
  }

  # delay of the hold repair's cells and of the kit's delay cells on the worst hold path of each group
  with_output_to_variable text [list report_checks -path_delay min -from [get_ports $port] -scene FF -format full \
    -digits 3]
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^Path Group: (.+)$} $line -> name]} {
      set group [string map {{ } _} $name]
      set padding 0.0
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+ [v^] (hold\S*/\S+ \(|\S+/\S+ \(HB\d)} $line -> delay]} {
      set padding [expr {$padding + $delay}]
    } elseif {$group ne "" && [regexp {data arrival time$} $line]} {
      puts "padding $port $group $padding"
      set group ""
    }
  }
}
puts "port reference done"
