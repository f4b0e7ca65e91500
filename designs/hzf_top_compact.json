{
  "top": "hzf_top",
  "files": [
    "build/status_idle/src/rtl/hzf_pkg.sv",
    "build/status_idle/src/rtl/hzf_sync.sv",
    "build/status_idle/src/rtl/hzf_reset_sync.sv",
    "build/status_idle/src/rtl/hzf_clock_gate.sv",
    "build/status_idle/src/rtl/hzf_sram_128x64.sv",
    "build/status_idle/src/rtl/hzf_clock_mux.sv",
    "build/status_idle/src/rtl/hzf_clock_inverter.sv",
    "build/status_idle/src/rtl/hzf_part.sv",
    "build/status_idle/src/rtl/hzf_part_crossbar.sv",
    "build/status_idle/src/rtl/hzf_part_config.sv",
    "build/status_idle/src/rtl/hzf_part_link_fifo.sv",
    "build/status_idle/src/rtl/hzf_part_region_slot.sv",
    "build/status_idle/src/rtl/hzf_part_region_store.sv",
    "build/status_idle/src/rtl/hzf_part_region_test.sv",
    "build/status_idle/src/rtl/hzf_part_request.sv",
    "build/status_idle/src/rtl/hzf_part_tile_store.sv",
    "build/status_idle/src/rtl/hzf_part_update.sv",
    "build/status_idle/src/rtl/hzf_part_verdict.sv",
    "build/status_idle/src/rtl/hzf_part_window_address.sv",
    "build/status_idle/src/rtl/hzf_top.sv",
    "build/status_idle/src/rtl/hzf_top_axi.sv",
    "build/status_idle/src/rtl/hzf_top_counters.sv",
    "build/status_idle/src/rtl/hzf_top_delay_line.sv",
    "build/status_idle/src/rtl/hzf_top_event_stretch.sv",
    "build/status_idle/src/rtl/hzf_top_intake.sv",
    "build/status_idle/src/rtl/hzf_top_link_port.sv",
    "build/status_idle/src/rtl/hzf_top_output.sv",
    "build/status_idle/src/rtl/hzf_top_scan_enable.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7776,
      "target_ns": 1.7776
    },
    {
      "port": "link0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "link1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "link2_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "link3_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "link3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hzf_tb",
    "files": [
      "build/status_idle/src/model/hzf_model.sv",
      "build/status_idle/src/tb/hzf_bench_pkg.sv",
      "build/status_idle/src/tb/hzf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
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
    "fakeregfile_128x64",
    "hzf_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hzf_top_compact.settings.tcl",
    "sdc": [
      "constraints/hzf_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
