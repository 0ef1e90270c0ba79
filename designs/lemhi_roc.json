{
  "top": "lemhi_roc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sar_control.sv",
    "rtl/hit_buffer.sv",
    "rtl/channel.sv",
    "rtl/group_config.sv",
    "rtl/group_arbiter.sv",
    "rtl/channel_group.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/timestamp_gen.sv",
    "rtl/receive_queue.sv",
    "rtl/hit_collector.sv",
    "rtl/packet_builder.sv",
    "rtl/hit_fifo.sv",
    "rtl/relay_rx.sv",
    "rtl/relay_tx.sv",
    "rtl/relay_buffer.sv",
    "rtl/router.sv",
    "rtl/config_unit.sv",
    "rtl/lemhi_roc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lemhi_roc_tb",
    "files": [
      "tb/lemhi_tb_pkg.sv",
      "tb/lemhi_checkers.sv",
      "tb/lemhi_monitors.sv",
      "tb/front_end_model.sv",
      "tb/relay_port_model.sv",
      "tb/partition_bench.sv",
      "tb/lemhi_roc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=hitlink",
      "+test=sar",
      "+test=broadcast",
      "+test=heldport",
      "+test=resync",
      "+test=reachable",
      "+test=config",
      "+test=triggers",
      "+test=fifo_full",
      "+test=resets",
      "+test=model_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/lemhi_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "channel_group"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lemhi_roc/config.mk",
    "sdc": [
      "constraints/lemhi_roc/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
