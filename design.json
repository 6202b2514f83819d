{
  "top": "dervock_ntw",
  "files": [
    "rtl/ntw_pkg.sv",
    "rtl/ntw_crc32c_pkg.sv",
    "rtl/ntw_async_fifo.sv",
    "rtl/ntw_capsule_builder.sv",
    "rtl/ntw_clock_gate.sv",
    "rtl/ntw_clock_mux.sv",
    "rtl/ntw_crc32c_groups.sv",
    "rtl/ntw_crc32c_unshift.sv",
    "rtl/ntw_crc32c_update.sv",
    "rtl/ntw_host_port.sv",
    "rtl/ntw_issue_scheduler.sv",
    "rtl/ntw_landing_fifo.sv",
    "rtl/ntw_net_port.sv",
    "rtl/ntw_pdu_assembler.sv",
    "rtl/ntw_pdu_fifo.sv",
    "rtl/ntw_r2t_intake.sv",
    "rtl/ntw_read_sequencer.sv",
    "rtl/ntw_read_tracker.sv",
    "rtl/ntw_realigner.sv",
    "rtl/ntw_reg_port.sv",
    "rtl/ntw_regs.sv",
    "rtl/ntw_reset_sync.sv",
    "rtl/ntw_round_robin.sv",
    "rtl/ntw_round_robin_64.sv",
    "rtl/ntw_segment_walker.sv",
    "rtl/ntw_slot_table.sv",
    "rtl/ntw_sram_256x128.sv",
    "rtl/ntw_sram_2c_128x64.sv",
    "rtl/ntw_sram_2c_64x64.sv",
    "rtl/ntw_sram_64x256.sv",
    "rtl/ntw_sync.sv",
    "rtl/dervock_ntw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "net_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "net_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ntw_tb",
    "files": [
      "tb/ntw_tb_pkg.sv",
      "tb/ntw_tb_axi_memory.sv",
      "tb/ntw_tb_doorbell.sv",
      "tb/ntw_tb_register.sv",
      "tb/ntw_tb_target.sv",
      "tb/ntw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ntw_vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +connections=32 +outstanding=2 +mix=eight_blocks +placement=regions +address_seed=1 +period_ns=0.889",
      "+test=rate +clocks_at_core +host_latency_ns=500",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_net",
      "+test=reset_reg",
      "+test=errors",
      "+test=review_capsule",
      "+test=review_window",
      "+test=vectors",
      "+test=controls",
      "+test=lists"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ntw_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_net_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "OpenDMA Scatter/Gather Engine Specification",
      "OpenDMA Register Block Architecture"
    ]
  }
}