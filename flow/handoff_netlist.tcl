set level $::env(FLOW_LEVEL)
set_thread_count $::env(HANDOFF_THREADS)

read_db build/$level/6_final.odb
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/${level}_pg.v
