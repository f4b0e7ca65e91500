source flow/platform.tcl
set level $::env(FLOW_LEVEL)
set_thread_count $::env(HANDOFF_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $macro_lef] $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_def build/$level/6_final.def

# one cell library sets the units in which the platform gives its RC values
read_liberty [lindex [corner_libs SS] 0]
source $rc_script
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "cut [$layer getName] [$layer getResistance]"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME).spef
