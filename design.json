{
  "top": "ide_rx",
  "files": [
    "rtl/ide_rx_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ctrl_buf.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x64.sv",
    "rtl/ram_64x21.sv",
    "rtl/rf_128x64.sv",
    "rtl/march_engine.sv",
    "rtl/port_bist.sv",
    "rtl/rx_ingress.sv",
    "rtl/parser.sv",
    "rtl/stream_cfg.sv",
    "rtl/replay_check.sv",
    "rtl/hash_queue.sv",
    "rtl/ghash.sv",
    "rtl/key_fetch.sv",
    "rtl/tag_check.sv",
    "rtl/crypto_unit.sv",
    "rtl/release_buf.sv",
    "rtl/sw_egress.sv",
    "rtl/port_link.sv",
    "rtl/ide_rx_port.sv",
    "rtl/key_table.sv",
    "rtl/mask_arb.sv",
    "rtl/event_log.sv",
    "rtl/reg_port.sv",
    "rtl/reg_core.sv",
    "rtl/bist_ctrl.sv",
    "rtl/tap.sv",
    "rtl/ide_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ide_rx_tb",
    "files": [
      "model/ide_rx_ref_pkg.sv",
      "tb/ide_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=replay +seed=3",
      "+test=tags +seed=4",
      "+test=bounds +seed=5",
      "+test=resets +seed=6",
      "+test=bist +seed=7",
      "+test=regs +seed=8",
      "+test=tap +seed=9",
      "+test=bist +seed=10 +macro_fault",
      "+test=bist +seed=11 +read_fault",
      "+test=bist +seed=12 +bist_dense"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ide_rx_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x21",
    "fakeregfile_128x64",
    "ide_rx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/ide_rx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ]
}