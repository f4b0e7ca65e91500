{
  "top": "hzf_part",
  "files": [
    "rtl/hzf_pkg.sv",
    "rtl/hzf_sync.sv",
    "rtl/hzf_reset_sync.sv",
    "rtl/hzf_clock_gate.sv",
    "rtl/hzf_sram_128x64.sv",
    "rtl/hzf_part.sv",
    "rtl/hzf_part_crossbar.sv",
    "rtl/hzf_part_config.sv",
    "rtl/hzf_part_link_fifo.sv",
    "rtl/hzf_part_region_slot.sv",
    "rtl/hzf_part_region_store.sv",
    "rtl/hzf_part_region_test.sv",
    "rtl/hzf_part_request.sv",
    "rtl/hzf_part_tile_store.sv",
    "rtl/hzf_part_update.sv",
    "rtl/hzf_part_verdict.sv",
    "rtl/hzf_part_window_address.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "link_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hzf_tb",
    "files": [
      "build/status_idle/src/rtl/hzf_clock_mux.sv",
      "build/status_idle/src/rtl/hzf_clock_inverter.sv",
      "build/status_idle/src/rtl/hzf_top.sv",
      "build/status_idle/src/rtl/hzf_top_axi.sv",
      "build/status_idle/src/rtl/hzf_top_counters.sv",
      "build/status_idle/src/rtl/hzf_top_delay_line.sv",
      "build/status_idle/src/rtl/hzf_top_event_stretch.sv",
      "build/status_idle/src/rtl/hzf_top_intake.sv",
      "build/status_idle/src/rtl/hzf_top_link_port.sv",
      "build/status_idle/src/rtl/hzf_top_output.sv",
      "build/status_idle/src/rtl/hzf_top_scan_enable.sv",
      "build/status_idle/src/model/hzf_model.sv",
      "build/status_idle/src/tb/hzf_bench_pkg.sv",
      "build/status_idle/src/tb/hzf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=footprints",
      "+test=clears",
      "+test=resets",
      "+test=config",
      "+test=link_errors",
      "+test=credits",
      "+test=counterexamples",
      "+test=scan",
      "+test=clears +seed=2",
      "+test=footprints +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/status_idle/src/model/hzf_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hzf_part_compact.settings.tcl",
    "sdc": [
      "constraints/hzf_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
