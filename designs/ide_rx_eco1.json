{
  "top": "ide_rx",
  "files": [
    "build/ide_rx_eco1/src/rtl/ide_rx_pkg.sv",
    "build/ide_rx_eco1/src/rtl/sync_2ff.sv",
    "build/ide_rx_eco1/src/rtl/reset_sync.sv",
    "build/ide_rx_eco1/src/rtl/clock_gate.sv",
    "build/ide_rx_eco1/src/rtl/ctrl_buf.sv",
    "build/ide_rx_eco1/src/rtl/ram_256x128.sv",
    "build/ide_rx_eco1/src/rtl/ram_256x64.sv",
    "build/ide_rx_eco1/src/rtl/ram_64x21.sv",
    "build/ide_rx_eco1/src/rtl/rf_128x64.sv",
    "build/ide_rx_eco1/src/rtl/march_engine.sv",
    "build/ide_rx_eco1/src/rtl/port_bist.sv",
    "build/ide_rx_eco1/src/rtl/rx_ingress.sv",
    "build/ide_rx_eco1/src/rtl/parser.sv",
    "build/ide_rx_eco1/src/rtl/stream_cfg.sv",
    "build/ide_rx_eco1/src/rtl/replay_check.sv",
    "build/ide_rx_eco1/src/rtl/hash_queue.sv",
    "build/ide_rx_eco1/src/rtl/ghash.sv",
    "build/ide_rx_eco1/src/rtl/key_fetch.sv",
    "build/ide_rx_eco1/src/rtl/tag_check.sv",
    "build/ide_rx_eco1/src/rtl/crypto_unit.sv",
    "build/ide_rx_eco1/src/rtl/release_buf.sv",
    "build/ide_rx_eco1/src/rtl/sw_egress.sv",
    "build/ide_rx_eco1/src/rtl/port_link.sv",
    "build/ide_rx_eco1/src/rtl/ide_rx_port.sv",
    "build/ide_rx_eco1/src/rtl/key_table.sv",
    "build/ide_rx_eco1/src/rtl/mask_arb.sv",
    "build/ide_rx_eco1/src/rtl/event_log.sv",
    "build/ide_rx_eco1/src/rtl/reg_port.sv",
    "build/ide_rx_eco1/src/rtl/reg_core.sv",
    "build/ide_rx_eco1/src/rtl/bist_ctrl.sv",
    "build/ide_rx_eco1/src/rtl/tap.sv",
    "build/ide_rx_eco1/src/rtl/ide_rx.sv"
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
      "build/ide_rx_eco1/src/model/ide_rx_ref_pkg.sv",
      "build/ide_rx_eco1/src/tb/ide_rx_tb.sv"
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
  "model": "build/ide_rx_eco1/src/model/ide_rx_ref_pkg.sv",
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
