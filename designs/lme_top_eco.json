{
  "top": "lme_top",
  "files": [
    "build/eco/serpentine/rtl/lme_sync.sv",
    "build/eco/serpentine/rtl/lme_reset_sync.sv",
    "build/eco/serpentine/rtl/lme_clock_gate.sv",
    "build/eco/serpentine/rtl/lme_sram_256x128.sv",
    "build/eco/serpentine/rtl/lme_lane_front.sv",
    "build/eco/serpentine/rtl/lme_margin_port.sv",
    "build/eco/serpentine/rtl/lme_sweep_seq.sv",
    "build/eco/serpentine/rtl/lme_update_queue.sv",
    "build/eco/serpentine/rtl/lme_map_bank.sv",
    "build/eco/serpentine/rtl/lme_copy_engine.sv",
    "build/eco/serpentine/rtl/lme_quad_regs.sv",
    "build/eco/serpentine/rtl/lme_quad.sv",
    "build/eco/serpentine/rtl/lme_sram_256x32.sv",
    "build/eco/serpentine/rtl/lme_crc16.sv",
    "build/eco/serpentine/rtl/lme_packet_rx.sv",
    "build/eco/serpentine/rtl/lme_packet_tx.sv",
    "build/eco/serpentine/rtl/lme_command.sv",
    "build/eco/serpentine/rtl/lme_copy_arbiter.sv",
    "build/eco/serpentine/rtl/lme_map_buffer.sv",
    "build/eco/serpentine/rtl/lme_tracer.sv",
    "build/eco/serpentine/rtl/lme_result_store.sv",
    "build/eco/serpentine/rtl/lme_stream_slice.sv",
    "build/eco/serpentine/rtl/lme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94117,
      "target_ns": 0.94117
    },
    {
      "port": "phy_clk",
      "period_ns": 3.7647,
      "target_ns": 3.7647
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lme_tb",
    "files": [
      "build/eco/serpentine/tb/lme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=starts",
      "+test=descriptor",
      "+test=latency",
      "+test=saturate",
      "+test=core_reset",
      "+test=phy_reset",
      "+test=reset_min",
      "+test=serpentine"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lme_model/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "lme_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lme_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
