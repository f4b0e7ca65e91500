set level $::env(FLOW_LEVEL)
set_thread_count $::env(HANDOFF_THREADS)

read_db build/$level/6_final.odb

# cells without a signal pin (fill, decap and taps) are left out, as in the netlist that the block passes LVS with
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signals [lmap pin [$master getMTerms] {expr {[$pin getSigType] ni {POWER GROUND}}}]
  if {1 ni $signals} {
    lappend physical $name
  }
}
puts "left out: [lsort $physical]"
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_DIR)/$::env(HANDOFF_NAME)_pg.v
