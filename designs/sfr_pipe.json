{
  "top": "sfr_pipe",
  "files": [
    "rtl/common/sfr_pkg.sv",
    "rtl/pipe/sfr_pipe_pkg.sv",
    "rtl/common/sfr_sram_256x128.sv",
    "rtl/pipe/sfr_desc_in.sv",
    "rtl/pipe/sfr_key_select.sv",
    "rtl/pipe/sfr_hash.sv",
    "rtl/pipe/sfr_sketch_row.sv",
    "rtl/pipe/sfr_row_min.sv",
    "rtl/pipe/sfr_admission.sv",
    "rtl/pipe/sfr_cand_out.sv",
    "rtl/pipe/sfr_pipe_regs.sv",
    "rtl/pipe/sfr_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sfr_top_tb",
    "instance": "dut.u_pipe0",
    "files": [
      "rtl/top/sfr_top_pkg.sv",
      "rtl/common/sfr_sync2.sv",
      "rtl/common/sfr_reset_sync.sv",
      "rtl/common/sfr_sram_256x32.sv",
      "rtl/common/sfr_sram_256x64.sv",
      "rtl/common/sfr_sram_128x64.sv",
      "rtl/top/sfr_counter.sv",
      "rtl/top/sfr_reset_ctrl.sv",
      "rtl/top/sfr_strip_regs.sv",
      "rtl/top/sfr_cand_receiver.sv",
      "rtl/top/sfr_collector_stage.sv",
      "rtl/top/sfr_strip.sv",
      "rtl/top/sfr_collector.sv",
      "rtl/top/sfr_reg_bridge.sv",
      "rtl/top/sfr_csr.sv",
      "rtl/top/sfr_flow_engine.sv",
      "rtl/top/sfr_heap.sv",
      "rtl/top/sfr_epoch.sv",
      "rtl/top/sfr_export.sv",
      "rtl/top/sfr_top.sv",
      "rtl/macros/fakeram_256x64.sv",
      "rtl/macros/fakeram7_128x64.sv",
      "rtl/macros/fakeram7_256x32.sv",
      "model/sfr_model_pkg.sv",
      "tb/sfr_tb_pkg.sv",
      "tb/sfr_tb_if.sv",
      "tb/sfr_bench_pkg.sv",
      "tb/sfr_port_checks.sv",
      "tb/sfr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_reg +seed=3",
      "+test=sketch_words +seed=4",
      "+test=same_tuple +seed=5",
      "+test=threshold +seed=6",
      "+test=many_flows +seed=7",
      "+test=set_full +seed=8",
      "+test=epochs +seed=9",
      "+test=big_estimates +seed=10",
      "+test=config_midepoch +seed=11",
      "+test=export_backpressure+export_stall+no_credit+revision_id +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfr_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "constraints/sfr_pipe_func_1ghz.sdc",
    "sdc": [
      "constraints/sfr_pipe_func_1ghz.sdc",
      "constraints/sfr_pipe_func.sdc",
      "constraints/sfr_pipe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "pipe_descriptor_rate_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
