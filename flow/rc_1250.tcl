source flow/rc.tcl

# Estimates at placement and global route. Each capacitance is the platform's value times sign-off's over the
# layout tool's extraction on release 1.2's routed partition and top, from a per-layer fit weighted by wire length.
# Resistance per length is left as it is, because the two extractions agree on it within 0.2% on every layer.
set_layer_rc -layer M2 -capacitance 1.5908E-01 ;# 1.84542E-01 x 0.862
set_layer_rc -layer M3 -capacitance 1.4272E-01 ;# 1.53955E-01 x 0.927
set_layer_rc -layer M4 -capacitance 1.8091E-01 ;# 1.89434E-01 x 0.955
set_layer_rc -layer M5 -capacitance 1.6130E-01 ;# 1.71593E-01 x 0.940
set_layer_rc -layer M6 -capacitance 1.8478E-01 ;# 1.76146E-01 x 1.049
set_layer_rc -layer M7 -capacitance 1.5482E-01 ;# 1.47030E-01 x 1.053

# The blended values take the ratios of whole nets, vias included.
set_wire_rc -signal -resistance 3.2864E-02 -capacitance 1.5946E-01 ;# 3.23151E-02 x 1.017, 1.73323E-01 x 0.920
set_wire_rc -clock -resistance 5.2528E-02 -capacitance 1.2879E-01 ;# 5.13971E-02 x 1.022, 1.44549E-01 x 0.891

# Routed extraction, as factors on the layout tool's result over all nets of both levels.
set rc_extraction_adjust {-res_factor 1.018 -cc_factor 0.919 -gndc_factor 0.919}

# The layout tool has no adjust_rc, so a stage applies the factors to its SPEF file between write_spef and
# read_spef. Coupling is scaled like ground capacitance, because the two extractors split a net's capacitance
# between them differently and only the total correlates.
# A level may also scale each net's capacitance by its size, from a table of {total_pf factor} pairs over the already
# scaled total, interpolated on a log scale and held at the ends.
proc net_size_factor {total} {
  set table $::rc_net_size_factors
  if {$total <= [lindex $table 0 0]} {
    return [lindex $table 0 1]
  }
  foreach {low} [lrange $table 0 end-1] {high} [lrange $table 1 end] {
    lassign $low low_total low_factor
    lassign $high high_total high_factor
    if {$total <= $high_total} {
      set share [expr {log($total / $low_total) / log($high_total / $low_total)}]
      return [expr {$low_factor + $share * ($high_factor - $low_factor)}]
    }
  }
  return [lindex $table end 1]
}

proc adjust_spef {file} {
  array set factor $::rc_extraction_adjust
  set input [open $file]
  set lines [split [read $input] \n]
  close $input
  set output [open $file.adjusted w]
  set section ""
  set size 1.0
  foreach line $lines {
    set scale ""
    if {[string index $line 0] eq "*"} {
      set key [lindex [split $line] 0]
      if {$key in {*CAP *RES}} {
        set section $key
      } elseif {$key in {*D_NET *CONN *END}} {
        set section ""
      }
      if {$key eq "*D_NET"} {
        if {[info exists ::rc_net_size_factors]} {
          set size [net_size_factor [expr {[lindex $line 2] * $factor(-gndc_factor)}]]
        }
        set scale [expr {$factor(-gndc_factor) * $size}]
      }
    } elseif {$section eq "*CAP"} {
      set scale [expr {([regexp -all {\S+} $line] == 4 ? $factor(-cc_factor) : $factor(-gndc_factor)) * $size}]
    } elseif {$section eq "*RES"} {
      set scale $factor(-res_factor)
    }
    if {$scale ne "" && [regexp -indices {\s(\S+)\s*$} $line -> value]} {
      lassign $value first last
      set scaled [format %.6g [expr {[string range $line $first $last] * $scale}]]
      set line [string replace $line $first $last $scaled]
    }
    puts $output $line
  }
  close $output
  file rename -force $file.adjusted $file
}
