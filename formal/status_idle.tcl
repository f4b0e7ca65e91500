set sources $::env(FORMAL_SOURCES)
set out $::env(FORMAL_OUT)

set files [list $sources/rtl/hzf_pkg.sv]
foreach file [lsort [glob $sources/rtl/*.sv]] {
  if {[file tail $file] ne "hzf_pkg.sv"} {
    lappend files $file
  }
}
lappend files $sources/tb/cells/ICGx1_ASAP7_75t_R.sv $sources/macros/fakeregfile_128x64.v formal/status_idle.sv

# the clock assumptions need the global clock, which only read_verilog gives
yosys read_verilog -formal formal/status_idle_clocks.v
yosys read_slang --top hzf_top --blackboxed-module hzf_part --blackboxed-module hzf_sram_128x64 {*}$files
yosys hierarchy -top hzf_top
yosys cutpoint -blackbox
yosys proc
yosys flatten
yosys opt_clean
yosys check -assert
yosys stat

yosys write_rtlil $out.il
