{
  "top": "rae_engine",
  "files": [
    "rtl/rae_pkg.sv",
    "rtl/rae_atomic_unit.sv",
    "rtl/rae_cmd_queue.sv",
    "rtl/rae_engine.sv",
    "rtl/rae_fifo.sv",
    "rtl/rae_first_set.sv",
    "rtl/rae_local_store.sv",
    "rtl/rae_ls_arbiter.sv",
    "rtl/rae_match_array.sv",
    "rtl/rae_packetizer.sv",
    "rtl/rae_reset_sync.sv",
    "rtl/rae_skid_buffer.sv",
    "rtl/rae_sram_256x128.sv",
    "rtl/rae_sram_64x64.sv",
    "rtl/rae_target.sv",
    "rtl/rae_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/specification.rst",
  "model": "tb/rae_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "rae_tb",
    "files": [
      "rtl/rae_apb_config.sv",
      "rtl/rae_apb_regs.sv",
      "rtl/rae_clock_gate.sv",
      "rtl/rae_cluster.sv",
      "rtl/rae_hub.sv",
      "rtl/rae_hub_fifo.sv",
      "rtl/rae_hub_output.sv",
      "rtl/rae_hub_select.sv",
      "rtl/rae_net_port.sv",
      "rtl/rae_rr_arbiter.sv",
      "rtl/rae_sync.sv",
      "tb/rae_ref_model.sv",
      "tb/rae_tb_stimulus.sv",
      "tb/rae_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.g_engine[0].u_engine",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2 +turnaround=2",
      "+test=atomics",
      "+test=backpressure",
      "+test=put_during_gets",
      "+test=registers",
      "+test=timeout",
      "+test=link_drop",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rae_engine.sdc"
    ]
  }
}
