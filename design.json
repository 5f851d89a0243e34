{
  "top": "transpose_buffer",
  "files": [
    "rtl/transpose_pkg.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/reorder_ram.sv",
    "rtl/common/bank_ram.sv",
    "rtl/partition/line_register.sv",
    "rtl/partition/skew_crossbar.sv",
    "rtl/partition/write_combiner.sv",
    "rtl/partition/drain_sequencer.sv",
    "rtl/partition/deskew_merge.sv",
    "rtl/partition/write_port.sv",
    "rtl/partition/transpose_partition.sv",
    "rtl/top/check_enable.sv",
    "rtl/top/handshake_sender.sv",
    "rtl/top/handshake_receiver.sv",
    "rtl/top/config_crossing.sv",
    "rtl/top/status_crossing.sv",
    "rtl/top/status_counters.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/ahb_unit.sv",
    "rtl/top/command_queue.sv",
    "rtl/top/reorder_buffer.sv",
    "rtl/top/fault_unit.sv",
    "rtl/top/aligner.sv",
    "rtl/top/chain_driver.sv",
    "rtl/top/report_unit.sv",
    "rtl/top/transpose_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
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
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "transpose_buffer_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/transpose_buffer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=workload",
      "+test=faults",
      "+test=unaligned",
      "+test=strided",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "transpose_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/transpose_buffer/config.mk",
    "sdc": [
      "constraints/transpose_buffer/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
