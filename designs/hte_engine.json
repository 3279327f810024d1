{
  "top": "hte_engine",
  "files": [
    "rtl/hte_pkg.sv",
    "rtl/hte_bucket_modify.sv",
    "rtl/hte_compare.sv",
    "rtl/hte_dispatch.sv",
    "rtl/hte_engine.sv",
    "rtl/hte_hash.sv",
    "rtl/hte_inflight_table.sv",
    "rtl/hte_owner.sv",
    "rtl/hte_owner_age.sv",
    "rtl/hte_owner_encode.sv",
    "rtl/hte_query_input.sv",
    "rtl/hte_read_port.sv",
    "rtl/hte_remote_queue.sv",
    "rtl/hte_response_buffer.sv",
    "rtl/hte_result_output.sv",
    "rtl/hte_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_async_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hte_tb",
    "files": [
      "rtl/hte_arbiter.sv",
      "rtl/hte_channel.sv",
      "rtl/hte_channel_read.sv",
      "rtl/hte_channel_write.sv",
      "rtl/hte_clock_gate.sv",
      "rtl/hte_clock_switch.sv",
      "rtl/hte_clocks.sv",
      "rtl/hte_crossbar.sv",
      "rtl/hte_crossbar_switch.sv",
      "rtl/hte_regs.sv",
      "rtl/hte_reset_sync.sv",
      "rtl/hte_sram_256x128.sv",
      "rtl/hte_sram_256x256.sv",
      "rtl/hte_sram_256x32.sv",
      "rtl/hte_sync.sv",
      "rtl/hte_top.sv",
      "tb/hte_tb_pkg.sv",
      "tb/hte_axi_memory.sv",
      "tb/hte_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=update_heavy",
      "+test=latency",
      "+test=visibility",
      "+test=core_reset",
      "+test=mem_reset",
      "+test=cfg_reset",
      "+test=axi_errors",
      "+test=write_stall",
      "+test=scan_shift"
    ],
    "data": [
      "tests/cases/hash_vectors.hex",
      "tests/cases/bucket_vectors.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12
  },
  "spec": "doc/microarchitecture.rst",
  "model": "model/hte_reference.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hte_engine/setup.tcl",
    "sdc": [
      "constraints/hte_engine_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
