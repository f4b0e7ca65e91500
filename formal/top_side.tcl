set sources $::env(FORMAL_SOURCES)
set side $::env(FORMAL_SIDE)
set out $::env(FORMAL_OUT)

set files [list $sources/rtl/hzf_pkg.sv]
foreach file [lsort [glob $sources/rtl/*.sv]] {
  if {[file tail $file] ne "hzf_pkg.sv"} {
    lappend files $file
  }
}
lappend files $sources/tb/cells/ICGx1_ASAP7_75t_R.sv $sources/macros/fakeregfile_128x64.v

yosys read_slang --top hzf_top --blackboxed-module hzf_part --blackboxed-module hzf_sram_128x64 {*}$files
yosys hierarchy -top hzf_top
yosys proc
yosys flatten
yosys opt_clean
yosys check -assert

# nets that a miter reads besides the ports and registers
if {[info exists ::env(FORMAL_NETS)]} {
  foreach net $::env(FORMAL_NETS) {
    yosys expose w:$net
  }
}

# Each box's inputs become outputs and its outputs inputs, so that the miter compares the inputs and feeds both
# copies the same outputs. Every register becomes an output too, for the induction's register pairs.
yosys expose -evert t:hzf_part t:hzf_sram_128x64
yosys expose -dff
yosys rename hzf_top hzf_top_$side
yosys stat

yosys write_rtlil $out.il
yosys write_json $out.json
